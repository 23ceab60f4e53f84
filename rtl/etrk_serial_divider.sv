module etrk_serial_divider #(
  parameter int DIVIDEND_WIDTH = 41,
  parameter int DIVISOR_WIDTH = 23
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,

  output logic                      done,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  // restoring division of unsigned operands, one quotient bit a cycle
  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH);

  logic                     active;
  logic [COUNT_WIDTH-1:0]   count;
  logic [DIVISOR_WIDTH-1:0] operand;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH:0]   difference;
  logic                     fits;

  // trial subtraction
  assign shifted = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = shifted - {1'b0, operand};
  assign fits = !difference[DIVISOR_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      done <= 1'b0;
      operand <= '0;
      remainder <= '0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        count <= COUNT_WIDTH'(DIVIDEND_WIDTH - 1);
        operand <= divisor;
        remainder <= '0;
        quotient <= dividend;
      end else if (active) begin
        remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
        count <= count - 1'b1;
        if (count == '0) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
