module etrk_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [39:0] numerator,
  input  logic [39:0] denominator,

  output logic        done,
  output logic [8:0]  quotient
);

  localparam logic [3:0] MAGNITUDE = 4'd1;
  localparam logic [3:0] SCALE = 4'd2;
  localparam logic [3:0] LIMIT = 4'd3;
  localparam logic [3:0] LAST_STEP = 4'd10;

  logic [3:0]  step;
  logic [39:0] dividend;
  logic [39:0] divisor;
  logic        negative;
  logic [4:0]  shift;
  logic        saturate;
  logic        zero;
  logic [5:0]  partial;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= step == LAST_STEP;
      if (start) begin
        step <= MAGNITUDE;
      end else if (step == LAST_STEP) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + 4'd1;
      end
    end
  end

  // shift that leaves the divisor within 16 bits
  logic [4:0] divisor_shift;

  always_comb begin
    divisor_shift = '0;
    for (int position = 16; position < 40; position++) begin
      if (divisor[position]) begin
        divisor_shift = 5'(position - 15);
      end
    end
  end

  // one restoring step
  logic [16:0] doubled;
  logic        fits;

  assign doubled = {dividend[15:0], 1'b0};
  assign fits = doubled >= {1'b0, divisor[15:0]};

  // operands
  always_ff @(posedge clk) begin
    if (start) begin
      dividend <= numerator;
      divisor <= denominator;
    end else begin
      case (step)
        MAGNITUDE: begin
          dividend <= dividend[39] ? -dividend : dividend;
          negative <= dividend[39];
          shift <= divisor_shift;
        end
        SCALE: begin
          dividend <= dividend >> shift;
          divisor <= divisor >> shift;
        end
        LIMIT: begin
          zero <= divisor[15:0] == '0;
          saturate <= {dividend, 1'b0} >= {25'd0, divisor[15:0]};
          dividend <= {24'd0, dividend[14:0], 1'b0};
        end
        default: begin
          if (step != '0) begin
            dividend <= {24'd0, fits ? doubled[15:0] - divisor[15:0] : doubled[15:0]};
            partial <= {partial[4:0], fits};
          end
        end
      endcase
    end
  end

  // signed result
  logic [7:0] magnitude;

  assign magnitude = saturate ? 8'd128 : {1'b0, partial, fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (step == LAST_STEP) begin
      if (zero) begin
        quotient <= '0;
      end else begin
        quotient <= negative ? -{1'b0, magnitude} : {1'b0, magnitude};
      end
    end
  end

endmodule
