module etrk_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);
endmodule
