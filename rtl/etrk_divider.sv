module etrk_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [39:0] numerator,
  input  logic [39:0] denominator,

  output logic        done,
  output logic [8:0]  quotient
);
endmodule
