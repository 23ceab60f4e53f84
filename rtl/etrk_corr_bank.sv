module etrk_corr_bank #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic [3:0]  clk_group,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [1:0]  sample_epoch,

  input  logic        replica_valid,
  input  logic [7:0]  replica_symbol,
  input  logic        replica_first,
  input  logic        replica_last,
  input  logic [1:0]  replica_epoch,

  output logic        result_valid,
  output logic [6:0]  result_lag,
  output logic [23:0] result_i,
  output logic [23:0] result_q,
  output logic [1:0]  result_epoch
);
endmodule
