module etrk_atan2 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,

  output logic        done,
  output logic [15:0] angle
);
endmodule
