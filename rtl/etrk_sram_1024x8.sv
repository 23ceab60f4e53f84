module etrk_sram_1024x8 (
  input  logic       clk,
  input  logic       select,
  input  logic       write,
  input  logic [9:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  logic [7:0] macro_data;
  logic       read_pending;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (1'b1),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

  // read data arrive after the falling edge
  always_ff @(posedge clk) begin
    read_pending <= select & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
