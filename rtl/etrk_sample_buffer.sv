module etrk_sample_buffer (
  input  logic        clk,

  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);
endmodule
