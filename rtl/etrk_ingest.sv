module etrk_ingest (
  input  logic        clk,
  input  logic        clk_datapath,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [23:0] time_next,
  output logic        overrun,

  output logic        sample_seen,
  output logic [23:0] sample_time,

  input  logic        nco_open,
  input  logic [47:0] nco_freq,
  input  logic [23:0] nco_rate,
  input  logic [1:0]  nco_epoch,

  output logic        lane_valid,
  output logic [11:0] lane_i,
  output logic [11:0] lane_q,
  output logic [1:0]  lane_epoch,

  output logic        buffer_write,
  output logic [9:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic [23:0] buffer_time_next
);
endmodule
