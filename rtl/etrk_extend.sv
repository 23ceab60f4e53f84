module etrk_extend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] start_time,
  input  logic [3:0]  length_code,
  input  logic [1:0]  bank,
  input  logic [15:0] phase,

  input  logic [23:0] buffer_time_next,
  output logic        buffer_read,
  output logic [9:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output logic        replica_read,
  output logic [1:0]  replica_bank,
  output logic [9:0]  replica_address,
  input  logic [7:0]  replica_data,

  output logic        done,
  output logic [8:0]  delay_fraction,
  output logic [21:0] residual,
  output logic [15:0] quality,

  output logic        busy
);
endmodule
