module etrk_extend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] start_time,
  input  logic [3:0]  length_code,
  input  logic [1:0]  bank,
  input  logic [15:0] phase,
  input  logic        early_blank,

  input  logic [23:0] buffer_time_next,
  output logic        buffer_read,
  output logic [9:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output logic        replica_read,
  output logic [1:0]  replica_bank,
  output logic [9:0]  replica_address,
  input  logic [7:0]  replica_data,

  output logic        done,
  output logic [8:0]  delay_fraction,
  output logic [21:0] residual,
  output logic [15:0] quality,

  output logic        busy
);

  // burst parameters
  logic        active;
  logic [3:0]  last_segment;
  logic [9:0]  phase_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      last_segment <= '0;
      phase_index <= '0;
      replica_bank <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        last_segment <= length_code;
        phase_index <= phase[15:6];
        replica_bank <= bank;
      end else if (done) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

  // read requests, one sample and one symbol a cycle once the sample is written
  logic        issuing;
  logic [1:0]  priming;
  logic [23:0] read_time;
  logic [9:0]  symbol;
  logic [23:0] read_ahead;
  logic        available;
  logic        symbol_end;
  logic        request_symbol;
  logic        request_first;
  logic        request_last;
  logic        request_final;
  logic        request_blank;
  logic        blank_first;

  assign read_ahead = read_time - buffer_time_next;
  assign available = issuing & read_ahead[23];
  assign symbol_end = symbol == {last_segment, 6'h3f};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      priming <= '0;
      read_time <= '0;
      symbol <= '0;
      buffer_read <= 1'b0;
      buffer_address <= '0;
      replica_read <= 1'b0;
      replica_address <= '0;
      request_symbol <= 1'b0;
      request_first <= 1'b0;
      request_last <= 1'b0;
      request_final <= 1'b0;
      request_blank <= 1'b0;
      blank_first <= 1'b0;
    end else begin
      buffer_read <= 1'b0;
      replica_read <= 1'b0;
      if (start) begin
        issuing <= 1'b1;
        priming <= 2'd2;
        read_time <= start_time - 1'b1;
        blank_first <= early_blank;
        symbol <= '0;
      end else if (available) begin
        buffer_read <= 1'b1;
        replica_read <= priming == 2'd0;
        buffer_address <= read_time[9:0];
        read_time <= read_time + 1'b1;
        request_symbol <= priming == 2'd0;
        request_first <= symbol[5:0] == 6'h00;
        request_last <= symbol[5:0] == 6'h3f;
        request_final <= symbol_end;
        request_blank <= blank_first & (priming == 2'd2);
        if (priming != 2'd0) begin
          priming <= priming - 1'b1;
        end else begin
          replica_address <= symbol;
          symbol <= symbol + 1'b1;
          if (symbol_end) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // read data arrive two cycles after the request
  logic       pending_valid;
  logic [4:0] pending_tag;
  logic       arrive_valid;
  logic [4:0] arrive_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_tag <= '0;
      arrive_valid <= 1'b0;
      arrive_tag <= '0;
    end else begin
      pending_valid <= buffer_read;
      pending_tag <= {request_blank, request_final, request_last, request_first, request_symbol};
      arrive_valid <= pending_valid;
      arrive_tag <= pending_tag;
    end
  end

  // three-sample window
  logic [31:0] early_sample;
  logic [31:0] prompt_sample;
  logic [31:0] late_sample;
  logic [7:0]  symbol_data;
  logic [3:0]  window_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sample <= '0;
      prompt_sample <= '0;
      late_sample <= '0;
      symbol_data <= '0;
      window_tag <= '0;
    end else begin
      window_tag <= arrive_valid ? arrive_tag[3:0] : 4'd0;
      if (arrive_valid) begin
        early_sample <= prompt_sample;
        prompt_sample <= late_sample;
        late_sample <= arrive_tag[4] ? 32'd0 : buffer_data;
        symbol_data <= replica_data;
      end
    end
  end

  // products with the conjugate symbol
  logic signed [20:0] early_real;
  logic signed [20:0] early_imag;
  logic signed [20:0] prompt_real;
  logic signed [20:0] prompt_imag;
  logic signed [20:0] late_real;
  logic signed [20:0] late_imag;
  logic [3:0]         product_tag;

  function automatic logic signed [20:0] correlate_real(input logic [31:0] sample, input logic [7:0] code);
    correlate_real = $signed(sample[15:0]) * $signed(code[3:0]) + $signed(sample[31:16]) * $signed(code[7:4]);
  endfunction

  function automatic logic signed [20:0] correlate_imag(input logic [31:0] sample, input logic [7:0] code);
    correlate_imag = $signed(sample[31:16]) * $signed(code[3:0]) - $signed(sample[15:0]) * $signed(code[7:4]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_real <= '0;
      early_imag <= '0;
      prompt_real <= '0;
      prompt_imag <= '0;
      late_real <= '0;
      late_imag <= '0;
      product_tag <= '0;
    end else begin
      product_tag <= window_tag;
      if (window_tag[0]) begin
        early_real <= correlate_real(early_sample, symbol_data);
        early_imag <= correlate_imag(early_sample, symbol_data);
        prompt_real <= correlate_real(prompt_sample, symbol_data);
        prompt_imag <= correlate_imag(prompt_sample, symbol_data);
        late_real <= correlate_real(late_sample, symbol_data);
        late_imag <= correlate_imag(late_sample, symbol_data);
      end
    end
  end

  // segment sums
  logic signed [27:0] early_real_sum;
  logic signed [27:0] early_imag_sum;
  logic signed [27:0] prompt_real_sum;
  logic signed [27:0] prompt_imag_sum;
  logic signed [27:0] late_real_sum;
  logic signed [27:0] late_imag_sum;
  logic signed [27:0] early_real_next;
  logic signed [27:0] early_imag_next;
  logic signed [27:0] prompt_real_next;
  logic signed [27:0] prompt_imag_next;
  logic signed [27:0] late_real_next;
  logic signed [27:0] late_imag_next;
  logic signed [27:0] early_real_segment;
  logic signed [27:0] early_imag_segment;
  logic signed [27:0] prompt_real_segment;
  logic signed [27:0] prompt_imag_segment;
  logic signed [27:0] late_real_segment;
  logic signed [27:0] late_imag_segment;
  logic               segment_ready;
  logic               segment_final;

  assign early_real_next = (product_tag[1] ? 28'sd0 : early_real_sum) + early_real;
  assign early_imag_next = (product_tag[1] ? 28'sd0 : early_imag_sum) + early_imag;
  assign prompt_real_next = (product_tag[1] ? 28'sd0 : prompt_real_sum) + prompt_real;
  assign prompt_imag_next = (product_tag[1] ? 28'sd0 : prompt_imag_sum) + prompt_imag;
  assign late_real_next = (product_tag[1] ? 28'sd0 : late_real_sum) + late_real;
  assign late_imag_next = (product_tag[1] ? 28'sd0 : late_imag_sum) + late_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_real_sum <= '0;
      early_imag_sum <= '0;
      prompt_real_sum <= '0;
      prompt_imag_sum <= '0;
      late_real_sum <= '0;
      late_imag_sum <= '0;
      early_real_segment <= '0;
      early_imag_segment <= '0;
      prompt_real_segment <= '0;
      prompt_imag_segment <= '0;
      late_real_segment <= '0;
      late_imag_segment <= '0;
      segment_ready <= 1'b0;
      segment_final <= 1'b0;
    end else begin
      segment_ready <= product_tag[0] & product_tag[2];
      if (product_tag[0]) begin
        early_real_sum <= early_real_next;
        early_imag_sum <= early_imag_next;
        prompt_real_sum <= prompt_real_next;
        prompt_imag_sum <= prompt_imag_next;
        late_real_sum <= late_real_next;
        late_imag_sum <= late_imag_next;
      end
      if (product_tag[0] & product_tag[2]) begin
        early_real_segment <= early_real_next;
        early_imag_segment <= early_imag_next;
        prompt_real_segment <= prompt_real_next;
        prompt_imag_segment <= prompt_imag_next;
        late_real_segment <= late_real_next;
        late_imag_segment <= late_imag_next;
        segment_final <= product_tag[3];
      end
    end
  end

  // shared sequential multiplier
  logic        multiply_start;
  logic [33:0] multiplicand;
  logic [17:0] multiplier;
  logic        multiply_done;
  logic [51:0] product;

  etrk_serial_multiplier #(
    .MULTIPLICAND_WIDTH (34),
    .MULTIPLIER_WIDTH   (18)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (multiply_done),
    .product      (product)
  );

  // residual derotation table
  logic [11:0] sine_table;
  logic [11:0] cosine_table;
  logic [11:0] sine;
  logic [11:0] cosine;

  etrk_sine_table u_sine_table (
    .index  (phase_index),
    .sine   (sine_table),
    .cosine (cosine_table)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= sine_table;
      cosine <= cosine_table;
    end
  end

  // divider and atan2 for the discriminators
  logic        divide_start;
  logic [39:0] numerator;
  logic [39:0] denominator;
  logic        divide_done;
  logic [8:0]  quotient;
  logic        angle_start;
  logic [23:0] angle_i;
  logic [23:0] angle_q;
  logic        angle_done;
  logic [15:0] angle;

  etrk_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  etrk_atan2 u_atan2 (
    .clk   (clk),
    .rst_n (rst_n),
    .start (angle_start),
    .in_i  (angle_i),
    .in_q  (angle_q),
    .done  (angle_done),
    .angle (angle)
  );

  // segment and final steps
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_MAGNITUDE,
    STEP_CROSS_START,
    STEP_CROSS_WAIT,
    STEP_ADVANCE,
    STEP_SUMS,
    STEP_DIVIDE,
    STEP_ANGLE,
    STEP_QUALITY_START,
    STEP_QUALITY_WAIT,
    STEP_WAIT,
    STEP_DONE
  } step_t;

  step_t       step;
  logic [2:0]  magnitude_step;
  logic [1:0]  product_step;
  logic        have_previous;
  logic        divide_finished;
  logic        angle_finished;

  logic signed [27:0] selected_real;
  logic signed [27:0] selected_imag;
  logic [27:0]        absolute_real;
  logic [27:0]        absolute_imag;
  logic [27:0]        larger;
  logic [27:0]        smaller;
  logic [28:0]        magnitude;
  logic [33:0]        early_total;
  logic [33:0]        prompt_total;
  logic [33:0]        late_total;
  logic signed [33:0] prompt_real_total;
  logic signed [33:0] prompt_imag_total;
  logic signed [17:0] current_real;
  logic signed [17:0] current_imag;
  logic signed [17:0] previous_real;
  logic signed [17:0] previous_imag;
  logic signed [39:0] cross_real;
  logic signed [39:0] cross_imag;
  logic signed [52:0] projection;
  logic [4:0]         shift_amount;
  logic [4:0]         spread_shift;
  logic [39:0]        cross_spread;

  // magnitude operand
  always_comb begin
    case (magnitude_step)
      3'd0: begin
        selected_real = early_real_segment;
        selected_imag = early_imag_segment;
      end
      3'd1: begin
        selected_real = prompt_real_segment;
        selected_imag = prompt_imag_segment;
      end
      default: begin
        selected_real = late_real_segment;
        selected_imag = late_imag_segment;
      end
    endcase
  end

  assign larger = (absolute_real > absolute_imag) ? absolute_real : absolute_imag;
  assign smaller = (absolute_real > absolute_imag) ? absolute_imag : absolute_real;

  // prompt sum scaled down for the phase slope
  assign current_real = prompt_real_segment[27:10];
  assign current_imag = prompt_imag_segment[27:10];

  // multiplier operands
  always_comb begin
    case (product_step)
      2'd0: begin
        multiplicand = (step == STEP_QUALITY_START) ? prompt_real_total : {{16{current_real[17]}}, current_real};
        multiplier = (step == STEP_QUALITY_START) ? {{6{cosine[11]}}, cosine} : previous_real;
      end
      2'd1: begin
        multiplicand = (step == STEP_QUALITY_START) ? prompt_imag_total : {{16{current_imag[17]}}, current_imag};
        multiplier = (step == STEP_QUALITY_START) ? {{6{sine[11]}}, sine} : previous_imag;
      end
      2'd2: begin
        multiplicand = {{16{current_imag[17]}}, current_imag};
        multiplier = previous_real;
      end
      default: begin
        multiplicand = {{16{current_real[17]}}, current_real};
        multiplier = previous_imag;
      end
    endcase
  end

  assign multiply_start = (step == STEP_CROSS_START) | (step == STEP_QUALITY_START);

  // fewest right shifts that fit both parts of the cross sum in 24 bits
  assign cross_spread = (cross_real ^ {40{cross_real[39]}}) | (cross_imag ^ {40{cross_imag[39]}});

  always_comb begin
    spread_shift = '0;
    for (int bit_index = 23; bit_index <= 38; bit_index++) begin
      if (cross_spread[bit_index]) begin
        spread_shift = 5'(bit_index - 22);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      magnitude_step <= '0;
      product_step <= '0;
      have_previous <= 1'b0;
      absolute_real <= '0;
      absolute_imag <= '0;
      magnitude <= '0;
      early_total <= '0;
      prompt_total <= '0;
      late_total <= '0;
      prompt_real_total <= '0;
      prompt_imag_total <= '0;
      previous_real <= '0;
      previous_imag <= '0;
      cross_real <= '0;
      cross_imag <= '0;
      projection <= '0;
      shift_amount <= '0;
      numerator <= '0;
      denominator <= '0;
      divide_start <= 1'b0;
      angle_start <= 1'b0;
      angle_i <= '0;
      angle_q <= '0;
      divide_finished <= 1'b0;
      angle_finished <= 1'b0;
      done <= 1'b0;
      delay_fraction <= '0;
      residual <= '0;
      quality <= '0;
    end else begin
      divide_start <= 1'b0;
      angle_start <= 1'b0;
      done <= 1'b0;
      if (divide_done) begin
        divide_finished <= 1'b1;
        delay_fraction <= quotient;
      end
      if (angle_done) begin
        angle_finished <= 1'b1;
        residual <= {angle, 6'd0};
      end
      if (start) begin
        step <= STEP_IDLE;
        have_previous <= 1'b0;
        early_total <= '0;
        prompt_total <= '0;
        late_total <= '0;
        prompt_real_total <= '0;
        prompt_imag_total <= '0;
        cross_real <= '0;
        cross_imag <= '0;
        divide_finished <= 1'b0;
        angle_finished <= 1'b0;
      end else begin
        case (step)
          STEP_IDLE: begin
            magnitude_step <= '0;
            if (segment_ready) begin
              step <= STEP_MAGNITUDE;
            end
          end

          // magnitudes of the early, prompt and late sums, pipelined
          STEP_MAGNITUDE: begin
            absolute_real <= selected_real[27] ? 28'(-selected_real) : selected_real;
            absolute_imag <= selected_imag[27] ? 28'(-selected_imag) : selected_imag;
            magnitude <= {1'b0, larger} + {2'b00, smaller[27:1]};
            magnitude_step <= magnitude_step + 1'b1;
            case (magnitude_step)
              3'd2: early_total <= early_total + 34'(magnitude);
              3'd3: prompt_total <= prompt_total + 34'(magnitude);
              3'd4: begin
                late_total <= late_total + 34'(magnitude);
                prompt_real_total <= prompt_real_total + {{6{prompt_real_segment[27]}}, prompt_real_segment};
                prompt_imag_total <= prompt_imag_total + {{6{prompt_imag_segment[27]}}, prompt_imag_segment};
              end
              default: begin
              end
            endcase
            product_step <= '0;
            if (magnitude_step == 3'd4) begin
              step <= have_previous ? STEP_CROSS_START : STEP_ADVANCE;
            end
          end

          // phase slope against the previous segment
          STEP_CROSS_START: begin
            step <= STEP_CROSS_WAIT;
          end

          STEP_CROSS_WAIT: begin
            if (multiply_done) begin
              case (product_step)
                2'd0,
                2'd1: cross_real <= cross_real + product[39:0];
                2'd2: cross_imag <= cross_imag + product[39:0];
                default: cross_imag <= cross_imag - product[39:0];
              endcase
              product_step <= product_step + 1'b1;
              step <= (product_step == 2'd3) ? STEP_ADVANCE : STEP_CROSS_START;
            end
          end

          STEP_ADVANCE: begin
            previous_real <= current_real;
            previous_imag <= current_imag;
            have_previous <= 1'b1;
            product_step <= '0;
            step <= segment_final ? STEP_SUMS : STEP_IDLE;
          end

          // discriminators after the last segment
          STEP_SUMS: begin
            numerator <= {{6{1'b0}}, late_total} - {{6{1'b0}}, early_total};
            denominator <= 40'(early_total) + 40'(prompt_total) + 40'(late_total);
            shift_amount <= spread_shift;
            step <= STEP_DIVIDE;
          end

          STEP_DIVIDE: begin
            divide_start <= 1'b1;
            angle_i <= 24'(cross_real >>> shift_amount);
            angle_q <= 24'(cross_imag >>> shift_amount);
            step <= STEP_ANGLE;
          end

          STEP_ANGLE: begin
            if (last_segment != 4'd0) begin
              angle_start <= 1'b1;
            end else begin
              angle_finished <= 1'b1;
              residual <= '0;
            end
            step <= STEP_QUALITY_START;
          end

          // residual derotation of the prompt sum
          STEP_QUALITY_START: begin
            step <= STEP_QUALITY_WAIT;
          end

          STEP_QUALITY_WAIT: begin
            if (multiply_done) begin
              projection <= (product_step == 2'd0 ? 53'sd0 : projection) + {product[51], product};
              product_step <= product_step + 1'b1;
              step <= (product_step == 2'd1) ? STEP_WAIT : STEP_QUALITY_START;
            end
          end

          STEP_WAIT: begin
            if (divide_finished & angle_finished) begin
              step <= STEP_DONE;
            end
          end

          STEP_DONE: begin
            done <= 1'b1;
            if (projection[52]) begin
              quality <= '0;
            end else if (projection[51:35] != '0) begin
              quality <= 16'hffff;
            end else begin
              quality <= projection[34:19];
            end
            step <= STEP_IDLE;
          end

          default: begin
            step <= STEP_IDLE;
          end
        endcase
      end
    end
  end

endmodule
