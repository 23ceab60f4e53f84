module etrk_serial_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 28,
  parameter int MULTIPLIER_WIDTH = 24
) (
  input  logic                                           clk,
  input  logic                                           rst_n,

  input  logic                                           start,
  input  logic [MULTIPLICAND_WIDTH-1:0]                  multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                    multiplier,

  output logic                                           done,
  output logic [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] product
);

  // radix-4 booth steps take two multiplier bits a cycle, so the width must be even
  localparam int STEPS = MULTIPLIER_WIDTH / 2;
  localparam int HIGH_WIDTH = MULTIPLICAND_WIDTH + 2;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  logic                          active;
  logic [COUNT_WIDTH-1:0]        count;
  logic [MULTIPLICAND_WIDTH-1:0] operand;
  logic [HIGH_WIDTH-1:0]         high;
  logic [MULTIPLIER_WIDTH:0]     low;
  logic [HIGH_WIDTH-1:0]         single;
  logic [HIGH_WIDTH-1:0]         double;
  logic [HIGH_WIDTH-1:0]         addend;
  logic [HIGH_WIDTH-1:0]         sum;

  // booth digit
  assign single = {{2{operand[MULTIPLICAND_WIDTH-1]}}, operand};
  assign double = {single[HIGH_WIDTH-2:0], 1'b0};

  always_comb begin
    case (low[2:0])
      3'b001,
      3'b010:  addend = single;
      3'b011:  addend = double;
      3'b100:  addend = -double;
      3'b101,
      3'b110:  addend = -single;
      default: addend = '0;
    endcase
  end

  assign sum = high + addend;

  // shift and add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      done <= 1'b0;
      operand <= '0;
      high <= '0;
      low <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        count <= COUNT_WIDTH'(STEPS - 1);
        operand <= multiplicand;
        high <= '0;
        low <= {multiplier, 1'b0};
      end else if (active) begin
        high <= {{2{sum[HIGH_WIDTH-1]}}, sum[HIGH_WIDTH-1:2]};
        low <= {sum[1:0], low[MULTIPLIER_WIDTH:2]};
        count <= count - 1'b1;
        if (count == '0) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign product = {high[MULTIPLICAND_WIDTH-1:0], low[MULTIPLIER_WIDTH:1]};

endmodule
