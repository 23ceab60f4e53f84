package etrk_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SAMPLE_CAPACITY = 262144;
  localparam int SCRIPT_CAPACITY = 65536;
  localparam int EXPECTED_CAPACITY = 4096;

  // script opcodes
  localparam logic [7:0] OP_HOST_WRITE = 8'h01;
  localparam logic [7:0] OP_HOST_READ = 8'h02;
  localparam logic [7:0] OP_DESCRIPTOR = 8'h03;
  localparam logic [7:0] OP_MEAS_STALL = 8'h04;
  localparam logic [7:0] OP_RESET_TRACKER = 8'h05;
  localparam logic [7:0] OP_RESET_HOST = 8'h06;
  localparam logic [7:0] OP_HOST_READ_ERROR = 8'h07;
  localparam logic [7:0] OP_RESET_HOST_EARLY = 8'h08;
  localparam logic [7:0] OP_RESET_HOST_IN_READ = 8'h09;
  localparam logic [7:0] OP_END = 8'hFF;

  // expected response of a host transfer
  localparam logic [1:0] EXPECT_OKAY = 2'd0;
  localparam logic [1:0] EXPECT_ERROR = 2'd1;
  localparam logic [1:0] EXPECT_EITHER = 2'd2;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef struct packed {
    logic [15:0] tag;
    logic        write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [1:0]  expect_response;
    logic [31:0] expect_data;
    logic [31:0] mask;
  } host_request_t;

  // case being run
  string case_name = "";

  // idle intervals, set by the testbench and watched at every clock gate
  bit tracker_idle = 1'b0;
  int gate_count = 0;
  int idle_gate_edges = 0;

  function automatic logic [7:0] opcode_of(logic [127:0] command);
    return command[127:120];
  endfunction

  function automatic int unsigned at_of(logic [127:0] command);
    return int'(command[119:96]);
  endfunction

  function automatic string path_of(string test, string file);
    return $sformatf("tests/cases/%0s/%0s", test, file);
  endfunction

endpackage
