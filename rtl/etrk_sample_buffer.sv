module etrk_sample_buffer (
  input  logic        clk,

  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] read_data_low;
  logic [31:0] read_data_high;
  logic        read_pending;
  logic        read_high_pending;
  logic        read_high;

  etrk_sram_512x32 #(
    .READ_PORT (1'b1)
  ) u_buffer0 (
    .clk            (clk),
    .select         (write & ~write_address[9]),
    .write          (1'b1),
    .byte_enable    (4'hf),
    .address        (write_address[8:0]),
    .write_data     (write_data),
    .read_data      (),
    .read_select    (read & ~read_address[9]),
    .read_address   (read_address[8:0]),
    .read_port_data (read_data_low)
  );

  etrk_sram_512x32 #(
    .READ_PORT (1'b1)
  ) u_buffer1 (
    .clk            (clk),
    .select         (write & write_address[9]),
    .write          (1'b1),
    .byte_enable    (4'hf),
    .address        (write_address[8:0]),
    .write_data     (write_data),
    .read_data      (),
    .read_select    (read & read_address[9]),
    .read_address   (read_address[8:0]),
    .read_port_data (read_data_high)
  );

  // macro of the last read
  always_ff @(posedge clk) begin
    read_pending <= read;
    read_high_pending <= read_address[9];
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_high <= read_high_pending;
    end
  end

  assign read_data = read_high ? read_data_high : read_data_low;

endmodule
