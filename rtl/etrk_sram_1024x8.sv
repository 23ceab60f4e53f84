module etrk_sram_1024x8 (
  input  logic       clk,
  input  logic       select,
  input  logic       write,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);
endmodule
