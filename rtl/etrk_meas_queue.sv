module etrk_meas_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [95:0] push_data,

  output logic [95:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,

  output logic        delivered,
  output logic [3:0]  level
);
endmodule
