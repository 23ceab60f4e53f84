module etrk_sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  byte_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [31:0] read_port_data
);
endmodule
