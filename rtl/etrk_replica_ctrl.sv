module etrk_replica_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [1:0]  host_bank,
  input  logic [9:0]  host_address,
  input  logic [3:0]  host_byte_enable,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        host_rejected,

  input  logic [3:0]  mark_ready,
  input  logic [3:0]  mark_free,
  output logic [7:0]  bank_state,

  input  logic        claim,
  input  logic [1:0]  claim_bank,
  output logic        claim_granted,
  input  logic        release_bank,
  input  logic [1:0]  release_index,

  input  logic        feed_read,
  input  logic [1:0]  feed_bank,
  input  logic [9:0]  feed_address,
  output logic [7:0]  feed_data,

  input  logic        extend_read,
  input  logic [1:0]  extend_bank,
  input  logic [9:0]  extend_address,
  output logic [7:0]  extend_data
);
endmodule
