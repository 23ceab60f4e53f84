module etrk_sram_512x32 #(
  parameter bit READ_PORT = 1'b0
) (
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

  logic [31:0] macro_data;
  logic [31:0] macro_read_port_data;
  logic        read_pending;
  logic        port_clock;
  logic        port_select_n;
  logic [8:0]  port_address;

  // port 1 is tied off unless it is the read port
  if (READ_PORT) begin : g_read_port
    logic read_port_pending;

    assign port_clock = clk;
    assign port_select_n = ~read_select;
    assign port_address = read_address;

    always_ff @(posedge clk) begin
      read_port_pending <= read_select;
    end

    always_ff @(posedge clk) begin
      if (read_port_pending) begin
        read_port_data <= macro_read_port_data;
      end
    end
  end else begin : g_port_tied
    assign port_clock = 1'b0;
    assign port_select_n = 1'b1;
    assign port_address = '0;
    assign read_port_data = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (byte_enable),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (port_clock),
    .csb1   (port_select_n),
    .addr1  (port_address),
    .dout1  (macro_read_port_data)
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
