module etrk_predictor #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] delay_gain,
  input  logic [15:0] doppler_gain,
  input  logic [15:0] rate_gain,
  input  logic [15:0] delay_per_doppler,

  input  logic        predict_request,
  input  logic [7:0]  predict_slot,
  input  logic [23:0] predict_start,
  input  logic [15:0] predict_carrier,
  output logic        predict_done,
  output logic [23:0] predict_window,
  output logic [47:0] predict_frequency,
  output logic [23:0] predict_rate,

  input  logic        update_request,
  input  logic [7:0]  update_slot,
  input  logic [23:0] update_start,
  input  logic [15:0] update_carrier,
  input  logic        update_below,
  input  logic        update_last,
  input  logic [6:0]  update_lag,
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
endmodule
