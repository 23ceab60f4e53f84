module etrk_host (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        clk_sample,
  input  logic        sample_reset_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [3:0]  request_byte_enable,
  output logic [31:0] request_write_data,
  input  logic        request_taken,
  input  logic        response_valid,
  input  logic [31:0] response_data
);
endmodule
