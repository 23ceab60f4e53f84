module etrk_sram_256x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  byte_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
