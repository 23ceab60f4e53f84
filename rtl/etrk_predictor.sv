module etrk_predictor #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [15:0] delay_gain,
  input  logic [15:0] doppler_gain,
  input  logic [15:0] rate_gain,
  input  logic [15:0] delay_per_doppler,

  input  logic        predict_request,
  input  logic [7:0]  predict_slot,
  input  logic [23:0] predict_start,
  input  logic [15:0] predict_carrier,
  input  logic [2:0]  predict_entry,
  output logic        predict_done,
  output logic [23:0] predict_window,
  output logic [47:0] predict_frequency,
  output logic [23:0] predict_rate,

  input  logic        update_request,
  input  logic [7:0]  update_slot,
  input  logic [23:0] update_start,
  input  logic [15:0] update_carrier,
  input  logic [2:0]  update_entry,
  input  logic        update_below,
  input  logic        update_last,
  input  logic [6:0]  update_lag,
  input  logic [15:0] update_prompt,
  input  logic [8:0]  update_delta,
  input  logic [8:0]  update_fraction,
  input  logic [21:0] update_residual,
  input  logic [15:0] update_quality,
  output logic        update_done,
  output logic [23:0] update_delay,
  output logic [23:0] update_doppler,
  output logic [15:0] update_rate,
  output logic        update_written,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_slot,
  input  logic [1:0]  host_word,
  input  logic [3:0]  host_byte_enable,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic [31:0] host_read_data,

  output logic        busy
);

  localparam logic [23:0] HALF_LAGS = 24'(2 * N_LANES);

  function automatic logic [23:0] clamp24(input logic signed [47:0] value);
    if (value > 48'sh7fffff) begin
      clamp24 = 24'h7fffff;
    end else if (value < -48'sh800000) begin
      clamp24 = 24'h800000;
    end else begin
      clamp24 = value[23:0];
    end
  endfunction

  function automatic logic [15:0] clamp16(input logic signed [47:0] value);
    if (value > 48'sh7fff) begin
      clamp16 = 16'h7fff;
    end else if (value < -48'sh8000) begin
      clamp16 = 16'h8000;
    end else begin
      clamp16 = value[15:0];
    end
  endfunction

  typedef enum logic [5:0] {
    STATE_IDLE,
    STATE_READ_A,
    STATE_READ_B,
    STATE_LOAD_A,
    STATE_LOAD_B,
    STATE_RATE_START,
    STATE_RATE_WAIT,
    STATE_MEAN_START,
    STATE_MEAN_WAIT,
    STATE_DRIFT_START,
    STATE_DRIFT_WAIT,
    STATE_OFFSET,
    STATE_WINDOW,
    STATE_FREQUENCY_START,
    STATE_FREQUENCY_WAIT,
    STATE_NCO_RATE_START,
    STATE_NCO_RATE_WAIT,
    STATE_PREDICT_DONE,
    STATE_LAG,
    STATE_MEASURE,
    STATE_RESIDUAL_START,
    STATE_RESIDUAL_WAIT,
    STATE_DOPPLER,
    STATE_ERRORS,
    STATE_DELAY_GAIN_START,
    STATE_DELAY_GAIN_WAIT,
    STATE_DOPPLER_GAIN_START,
    STATE_DOPPLER_GAIN_WAIT,
    STATE_RATE_GAIN_START,
    STATE_RATE_GAIN_WAIT,
    STATE_RATE_DIVIDE_WAIT,
    STATE_RATE_UPDATE,
    STATE_WRITE_A,
    STATE_WRITE_B,
    STATE_UPDATE_DONE,
    STATE_HOST_ACCESS,
    STATE_HOST_WAIT,
    STATE_HOST_CAPTURE,
    STATE_HOST_DONE
  } state_t;

  state_t state;

  // job
  logic        job_update;
  logic [7:0]  job_slot;
  logic [23:0] job_start;
  logic [15:0] job_carrier;

  // slot state and working values
  logic [23:0]        delay;
  logic [23:0]        doppler;
  logic [15:0]        rate;
  logic               slot_valid;
  logic [6:0]         update_count;
  logic [22:0]        elapsed;
  logic [23:0]        predicted_delay;
  logic [23:0]        predicted_doppler;
  logic [23:0]        mean_doppler;
  logic [27:0]        drift;
  logic [16:0]        delay_whole;
  logic [17:0]        lag_base;
  logic [8:0]         half_fraction;
  logic signed [41:0] signed_quotient;
  logic [24:0]        delay_error;
  logic [24:0]        doppler_error;
  logic [24:0]        rounded_delay;

  // predictions kept for their updates, one per burst table entry, each held
  // in registers of its own generate block
  logic [71:0] kept [8];
  logic [71:0] recalled;
  logic [15:0] recalled_whole;

  // slot state memories, low and high halves of each word
  logic        memory_write;
  logic [3:0]  memory_byte_enable;
  logic [8:0]  memory_address;
  logic        low_select;
  logic        high_select;
  logic [31:0] low_write_data;
  logic [31:0] high_write_data;
  logic [31:0] low_read_data;
  logic [31:0] high_read_data;
  logic [31:0] low_port_data;
  logic [31:0] high_port_data;
  logic        tracker_access;
  logic        host_access;
  logic [6:0]  count_next;

  assign tracker_access = (state == STATE_READ_A) | (state == STATE_READ_B) | (state == STATE_WRITE_A) | (state == STATE_WRITE_B);
  assign host_access = state == STATE_HOST_ACCESS;
  assign low_select = tracker_access | (host_access & !host_word[0]);
  assign high_select = tracker_access | (host_access & host_word[0]);
  assign memory_write = (state == STATE_WRITE_A) | (state == STATE_WRITE_B) | (host_access & host_write);
  assign memory_byte_enable = host_access ? host_byte_enable : 4'hf;
  assign count_next = (update_count == 7'd127) ? update_count : update_count + 1'b1;

  always_comb begin
    memory_address = {job_slot, (state == STATE_READ_B) | (state == STATE_WRITE_B)};
    low_write_data = {doppler[7:0], delay};
    high_write_data = {rate, doppler[23:8]};
    if (host_access) begin
      memory_address = {host_slot, host_word[1]};
      low_write_data = host_write_data;
      high_write_data = host_write_data;
    end else if (state == STATE_WRITE_B) begin
      low_write_data = {count_next, 1'b1, job_start};
      high_write_data = {16'd0, update_quality};
    end
  end

  etrk_sram_512x32 u_state0 (
    .clk            (clk),
    .select         (low_select),
    .write          (memory_write),
    .byte_enable    (memory_byte_enable),
    .address        (memory_address),
    .write_data     (low_write_data),
    .read_data      (low_read_data),
    .read_select    (1'b0),
    .read_address   (9'd0),
    .read_port_data (low_port_data)
  );

  etrk_sram_512x32 u_state1 (
    .clk            (clk),
    .select         (high_select),
    .write          (memory_write),
    .byte_enable    (memory_byte_enable),
    .address        (memory_address),
    .write_data     (high_write_data),
    .read_data      (high_read_data),
    .read_select    (1'b0),
    .read_address   (9'd0),
    .read_port_data (high_port_data)
  );

  // shared multiplier
  logic        multiply_start;
  logic [27:0] multiplicand;
  logic [23:0] multiplier;
  logic        multiply_done;
  logic [51:0] product;

  assign multiply_start = (state == STATE_RATE_START) | (state == STATE_MEAN_START) | (state == STATE_DRIFT_START) |
                          (state == STATE_FREQUENCY_START) | (state == STATE_NCO_RATE_START) |
                          (state == STATE_DELAY_GAIN_START) | (state == STATE_DOPPLER_GAIN_START) |
                          (state == STATE_RATE_GAIN_START);

  always_comb begin
    multiplicand = {{12{rate[15]}}, rate};
    multiplier = {1'b0, elapsed};
    case (state)
      STATE_MEAN_START: begin
        multiplicand = {{4{mean_doppler[23]}}, mean_doppler};
      end
      STATE_DRIFT_START: begin
        multiplicand = drift;
        multiplier = {8'd0, delay_per_doppler};
      end
      STATE_FREQUENCY_START: begin
        multiplicand = {{4{predicted_doppler[23]}}, predicted_doppler};
        multiplier = {8'd0, job_carrier};
      end
      STATE_NCO_RATE_START: begin
        multiplier = {8'd0, job_carrier};
      end
      STATE_DELAY_GAIN_START: begin
        multiplicand = {{3{delay_error[24]}}, delay_error};
        multiplier = {8'd0, delay_gain};
      end
      STATE_DOPPLER_GAIN_START: begin
        multiplicand = {{3{doppler_error[24]}}, doppler_error};
        multiplier = {8'd0, doppler_gain};
      end
      STATE_RATE_GAIN_START: begin
        multiplicand = {{3{doppler_error[24]}}, doppler_error};
        multiplier = {8'd0, rate_gain};
      end
      default: begin
      end
    endcase
  end

  etrk_serial_multiplier #(
    .MULTIPLICAND_WIDTH (28),
    .MULTIPLIER_WIDTH   (24)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (multiply_done),
    .product      (product)
  );

  // shared divider of magnitudes
  logic        divide_start;
  logic [40:0] dividend;
  logic [22:0] divisor;
  logic        divide_done;
  logic [40:0] quotient;
  logic [21:0] residual_magnitude;
  logic [51:0] product_magnitude;

  assign residual_magnitude = update_residual[21] ? 22'(-update_residual) : update_residual;
  assign product_magnitude = product[51] ? -product : product;
  assign divide_start = ((state == STATE_RESIDUAL_START) & (job_carrier != 16'd0)) |
                        ((state == STATE_RATE_GAIN_WAIT) & multiply_done & (elapsed != 23'd0));
  assign dividend = (state == STATE_RESIDUAL_START) ? {5'd0, residual_magnitude, 14'd0} : product_magnitude[40:0];
  assign divisor = (state == STATE_RESIDUAL_START) ? {7'd0, job_carrier} : elapsed;

  etrk_serial_divider #(
    .DIVIDEND_WIDTH (41),
    .DIVISOR_WIDTH  (23)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // the sequencer reuses a table entry only after its measurement is pushed,
  // which follows its update, so the entry's prediction is still held there.
  // the delay is kept as its rounding fraction alone, because the window, and
  // with it the whole part, comes back as the prompt start less the lag
  for (genvar index = 0; index < 8; index++) begin : g_kept
    logic        clk_kept;
    logic [71:0] stored;

    etrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (predict_done & (predict_entry == 3'(index))),
      .test_enable (test_mode),
      .clk_gated   (clk_kept)
    );

    always_ff @(posedge clk_kept) begin
      stored <= {slot_valid, elapsed, rate, predicted_doppler, rounded_delay[7:0]};
    end

    assign kept[index] = stored;
  end

  assign recalled = kept[update_entry];
  assign recalled_whole = update_prompt - 16'(update_lag) - job_start[15:0] + HALF_LAGS[15:0];

  // sequence
  logic [23:0] elapsed_full;

  assign elapsed_full = job_start - low_read_data[23:0];
  assign rounded_delay = {predicted_delay[23], predicted_delay} + 25'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      job_update <= 1'b0;
      job_slot <= '0;
      job_start <= '0;
      job_carrier <= '0;
      delay <= '0;
      doppler <= '0;
      rate <= '0;
      slot_valid <= 1'b0;
      update_count <= '0;
      elapsed <= '0;
      predicted_delay <= '0;
      predicted_doppler <= '0;
      mean_doppler <= '0;
      drift <= '0;
      delay_whole <= '0;
      lag_base <= '0;
      half_fraction <= '0;
      signed_quotient <= '0;
      delay_error <= '0;
      doppler_error <= '0;
      predict_window <= '0;
      predict_frequency <= '0;
      predict_rate <= '0;
      update_delay <= '0;
      update_doppler <= '0;
      update_rate <= '0;
      update_written <= 1'b0;
      host_read_data <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (update_request) begin
            job_update <= 1'b1;
            job_slot <= update_slot;
            job_start <= update_start;
            job_carrier <= update_carrier;
            state <= STATE_READ_B;
          end else if (predict_request) begin
            job_update <= 1'b0;
            job_slot <= predict_slot;
            job_start <= predict_start;
            job_carrier <= predict_carrier;
            state <= STATE_READ_A;
          end else if (host_request) begin
            state <= STATE_HOST_ACCESS;
          end
        end

        // slot state, word a then word b
        STATE_READ_A: begin
          state <= STATE_READ_B;
        end

        STATE_READ_B: begin
          state <= STATE_LOAD_A;
        end

        // an update reads only word b, for the count, and takes the rest from
        // the burst's own prediction, since the host can write the slot in between
        STATE_LOAD_A: begin
          if (job_update) begin
            predicted_delay <= {recalled_whole, recalled[7:0]} - 24'd128;
            predicted_doppler <= recalled[31:8];
            rate <= recalled[47:32];
            elapsed <= recalled[70:48];
            slot_valid <= recalled[71];
          end else begin
            delay <= low_read_data[23:0];
            doppler <= {high_read_data[15:0], low_read_data[31:24]};
            rate <= high_read_data[31:16];
          end
          state <= STATE_LOAD_B;
        end

        STATE_LOAD_B: begin
          update_count <= low_read_data[31:25];
          if (job_update) begin
            state <= STATE_OFFSET;
          end else begin
            slot_valid <= low_read_data[24];
            elapsed <= (low_read_data[24] & !elapsed_full[23]) ? elapsed_full[22:0] : 23'd0;
            if (!low_read_data[24]) begin
              delay <= '0;
              doppler <= '0;
              rate <= '0;
            end
            state <= STATE_RATE_START;
          end
        end

        // doppler at the burst and over the gap
        STATE_RATE_START: begin
          state <= STATE_RATE_WAIT;
        end

        STATE_RATE_WAIT: begin
          if (multiply_done) begin
            predicted_doppler <= clamp24(48'(signed'(doppler)) + 48'(signed'(product[51:16])));
            mean_doppler <= clamp24(48'(signed'(doppler)) + 48'(signed'(product[51:17])));
            state <= STATE_MEAN_START;
          end
        end

        STATE_MEAN_START: begin
          state <= STATE_MEAN_WAIT;
        end

        STATE_MEAN_WAIT: begin
          if (multiply_done) begin
            drift <= product[47:20];
            state <= STATE_DRIFT_START;
          end
        end

        // delay drift
        STATE_DRIFT_START: begin
          state <= STATE_DRIFT_WAIT;
        end

        STATE_DRIFT_WAIT: begin
          if (multiply_done) begin
            predicted_delay <= clamp24(48'(signed'(delay)) - 48'(signed'(product[51:24])));
            state <= STATE_OFFSET;
          end
        end

        STATE_OFFSET: begin
          delay_whole <= rounded_delay[24:8];
          state <= job_update ? STATE_LAG : STATE_WINDOW;
        end

        // window and nco of the prediction
        STATE_WINDOW: begin
          predict_window <= job_start + {{7{delay_whole[16]}}, delay_whole} - HALF_LAGS;
          state <= STATE_FREQUENCY_START;
        end

        STATE_FREQUENCY_START: begin
          state <= STATE_FREQUENCY_WAIT;
        end

        STATE_FREQUENCY_WAIT: begin
          if (multiply_done) begin
            predict_frequency <= {product[41:0], 6'd0};
            state <= STATE_NCO_RATE_START;
          end
        end

        STATE_NCO_RATE_START: begin
          state <= STATE_NCO_RATE_WAIT;
        end

        STATE_NCO_RATE_WAIT: begin
          if (multiply_done) begin
            predict_rate <= product[33:10];
            state <= STATE_PREDICT_DONE;
          end
        end

        STATE_PREDICT_DONE: begin
          state <= STATE_IDLE;
        end

        // measured delay
        STATE_LAG: begin
          lag_base <= {delay_whole[16], delay_whole} - HALF_LAGS[17:0] + {11'd0, update_lag};
          half_fraction <= 9'(({update_delta[8], update_delta} + {update_fraction[8], update_fraction}) >> 1);
          if (update_below) begin
            update_delay <= predicted_delay;
            update_doppler <= predicted_doppler;
            update_rate <= rate;
            update_written <= 1'b0;
            state <= STATE_UPDATE_DONE;
          end else begin
            state <= STATE_MEASURE;
          end
        end

        STATE_MEASURE: begin
          update_delay <= clamp24(48'(signed'({lag_base, 8'd0})) + 48'(signed'(half_fraction)));
          state <= STATE_RESIDUAL_START;
        end

        // measured doppler from the residual at the reference carrier
        STATE_RESIDUAL_START: begin
          signed_quotient <= '0;
          state <= (job_carrier != 16'd0) ? STATE_RESIDUAL_WAIT : STATE_DOPPLER;
        end

        STATE_RESIDUAL_WAIT: begin
          if (divide_done) begin
            signed_quotient <= update_residual[21] ? -{1'b0, quotient} : {1'b0, quotient};
            state <= STATE_DOPPLER;
          end
        end

        STATE_DOPPLER: begin
          update_doppler <= clamp24(48'(signed'(predicted_doppler)) + 48'(signed_quotient));
          update_rate <= rate;
          update_written <= 1'b0;
          state <= update_last ? STATE_ERRORS : STATE_UPDATE_DONE;
        end

        // state update with the gains
        STATE_ERRORS: begin
          delay_error <= {update_delay[23], update_delay} - {predicted_delay[23], predicted_delay};
          doppler_error <= {update_doppler[23], update_doppler} - {predicted_doppler[23], predicted_doppler};
          if (slot_valid) begin
            state <= STATE_DELAY_GAIN_START;
          end else begin
            delay <= update_delay;
            doppler <= update_doppler;
            rate <= '0;
            state <= STATE_WRITE_A;
          end
        end

        STATE_DELAY_GAIN_START: begin
          state <= STATE_DELAY_GAIN_WAIT;
        end

        STATE_DELAY_GAIN_WAIT: begin
          if (multiply_done) begin
            delay <= clamp24(48'(signed'(predicted_delay)) + 48'(signed'(product[51:16])));
            state <= STATE_DOPPLER_GAIN_START;
          end
        end

        STATE_DOPPLER_GAIN_START: begin
          state <= STATE_DOPPLER_GAIN_WAIT;
        end

        STATE_DOPPLER_GAIN_WAIT: begin
          if (multiply_done) begin
            doppler <= clamp24(48'(signed'(predicted_doppler)) + 48'(signed'(product[51:16])));
            state <= STATE_RATE_GAIN_START;
          end
        end

        STATE_RATE_GAIN_START: begin
          state <= STATE_RATE_GAIN_WAIT;
        end

        STATE_RATE_GAIN_WAIT: begin
          if (multiply_done) begin
            state <= (elapsed != 23'd0) ? STATE_RATE_DIVIDE_WAIT : STATE_WRITE_A;
          end
        end

        STATE_RATE_DIVIDE_WAIT: begin
          if (divide_done) begin
            signed_quotient <= product[51] ? -{1'b0, quotient} : {1'b0, quotient};
            state <= STATE_RATE_UPDATE;
          end
        end

        STATE_RATE_UPDATE: begin
          rate <= clamp16(48'(signed'(rate)) + 48'(signed_quotient));
          state <= STATE_WRITE_A;
        end

        STATE_WRITE_A: begin
          state <= STATE_WRITE_B;
        end

        STATE_WRITE_B: begin
          update_rate <= rate;
          update_written <= 1'b1;
          state <= STATE_UPDATE_DONE;
        end

        STATE_UPDATE_DONE: begin
          state <= STATE_IDLE;
        end

        // host access to one half of one word
        STATE_HOST_ACCESS: begin
          state <= host_write ? STATE_HOST_DONE : STATE_HOST_WAIT;
        end

        STATE_HOST_WAIT: begin
          state <= STATE_HOST_CAPTURE;
        end

        STATE_HOST_CAPTURE: begin
          host_read_data <= host_word[0] ? high_read_data : low_read_data;
          state <= STATE_HOST_DONE;
        end

        STATE_HOST_DONE: begin
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign predict_done = state == STATE_PREDICT_DONE;
  assign update_done = state == STATE_UPDATE_DONE;
  assign host_done = state == STATE_HOST_DONE;
  assign busy = state != STATE_IDLE;

endmodule
