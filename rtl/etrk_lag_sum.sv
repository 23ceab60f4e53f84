module etrk_lag_sum #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [6:0]  result_lag,
  input  logic [23:0] result_i,
  input  logic [23:0] result_q,
  input  logic [1:0]  result_epoch,

  input  logic        context_load,
  input  logic [1:0]  context_epoch,
  input  logic [3:0]  context_number,
  input  logic        context_start,
  input  logic [6:0]  context_cut_lags,

  output logic        combined_valid,
  output logic [6:0]  combined_lag,
  output logic [31:0] combined_magnitude,
  output logic [23:0] combined_i,
  output logic [23:0] combined_q,
  output logic [1:0]  combined_epoch,
  output logic        combined_last,

  output logic        busy
);
endmodule
