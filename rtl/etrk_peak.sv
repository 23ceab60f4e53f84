module etrk_peak #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        combined_valid,
  input  logic [6:0]  combined_lag,
  input  logic [31:0] combined_magnitude,
  input  logic [23:0] combined_i,
  input  logic [23:0] combined_q,
  input  logic [1:0]  combined_epoch,
  input  logic        combined_last,

  input  logic [31:0] peak_threshold,

  output logic        peak_done,
  output logic        peak_below,
  output logic [1:0]  peak_epoch,
  output logic [6:0]  peak_lag,
  output logic [31:0] peak_magnitude,
  output logic [8:0]  peak_delta,
  output logic [15:0] peak_phase,

  output logic        busy
);
endmodule
