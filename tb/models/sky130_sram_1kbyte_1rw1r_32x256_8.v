module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [7:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [7:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:255];
  reg [3:0] written [0:255];
  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [7:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [7:0] addr1_reg;
  integer word;
  integer lane0;
  integer lane1;

  // bytes never written read as unknown
  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      written[word] = {4{1'b0}};
    end
  end

  // inputs are registered on the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // access on the falling edge, read data unknown after any other cycle
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      for (lane0 = 0; lane0 < 4; lane0 = lane0 + 1) begin
        if (wmask0_reg[lane0]) begin
          mem[addr0_reg][lane0*8 +: 8] <= din0_reg[lane0*8 +: 8];
          written[addr0_reg][lane0] <= 1'b1;
        end
      end
    end
    if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      for (lane0 = 0; lane0 < 4; lane0 = lane0 + 1) begin
        dout0[lane0*8 +: 8] <= written[addr0_reg][lane0] ? mem[addr0_reg][lane0*8 +: 8] : 8'bx;
      end
    end else begin
      dout0 <= 'bx;
    end
  end

  always @(negedge clk1) begin
    if (csb1_reg === 1'b0) begin
      for (lane1 = 0; lane1 < 4; lane1 = lane1 + 1) begin
        dout1[lane1*8 +: 8] <= written[addr1_reg][lane1] ? mem[addr1_reg][lane1*8 +: 8] : 8'bx;
      end
    end else begin
      dout1 <= 'bx;
    end
  end

endmodule
