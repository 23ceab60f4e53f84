module etrk_meas_checker
  import etrk_tb_pkg::*;
(
  input  logic             clk_sample,
  input  logic             rst_sample_n,
  input  logic             clear,
  input  logic             start,
  input  int               sample_index,
  input  logic [95:0]      meas_data,
  input  logic             meas_valid,
  output logic             meas_ready,
  output int               expected_count,
  output int               received,
  output int               lost_bursts,
  output int               failures,
  output logic             stalls_done,
  output logic [6:0][31:0] status_tally
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 40;

  logic [127:0] script [0:SCRIPT_CAPACITY-1];
  logic [95:0]  expected [0:EXPECTED_CAPACITY];
  logic [2:0]   received_status [0:EXPECTED_CAPACITY-1];
  logic         held_valid;
  logic [95:0]  held_data;

  initial begin
    meas_ready = 1'b1;
    expected_count = 0;
    received = 0;
    lost_bursts = 0;
    failures = 0;
    stalls_done = 1'b0;
    status_tally = '0;
    held_valid = 1'b0;
    held_data = '0;
  end

  // one pass over the script per case, stopped when the case ends
  initial forever begin
    wait (start === 1'b1);
    fork
      stall();
    join_none
    wait (start !== 1'b1);
    disable fork;
    meas_ready = 1'b1;
    stalls_done = 1'b0;
  end

  task automatic stall();
    $readmemh(path_of(case_name, "script.hex"), script);
    $readmemh(path_of(case_name, "expected.hex"), expected);
    expected_count = int'(expected[0]);
    if (expected_count > EXPECTED_CAPACITY) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $display("ERROR: %0d expected measurements, more than the %0d the testbench holds", expected_count, EXPECTED_CAPACITY);
      end
      expected_count = EXPECTED_CAPACITY;
    end

    // measurement stalls in file order
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        break;
      end
      if (opcode_of(script[line]) === OP_MEAS_STALL) begin
        do begin
          @(posedge clk_sample);
        end while (sample_index < at_of(script[line]));
        // change meas_ready away from the rising edge, where the design samples it
        @(negedge clk_sample);
        meas_ready <= 1'b0;
        repeat (int'(script[line][31:0])) begin
          @(negedge clk_sample);
        end
        meas_ready <= 1'b1;
      end
    end
    stalls_done = 1'b1;
  endtask

  function automatic string field_difference(string name, logic [95:0] got, logic [95:0] want, int low, int width);
    logic [31:0] got_field;
    logic [31:0] want_field;
    got_field = 32'(got >> low) & ((32'h1 << width) - 1);
    want_field = 32'(want >> low) & ((32'h1 << width) - 1);
    if (got_field === want_field) begin
      return "";
    end
    return $sformatf(" %0s 0x%0h (expected 0x%0h)", name, got_field, want_field);
  endfunction

  // every measurement in order
  always @(posedge clk_sample) begin
    logic [95:0] want;

    if (clear) begin
      received <= 0;
      failures = 0;
      status_tally <= '0;
      held_valid = 1'b0;
      held_data = '0;
    end else if (meas_valid === 1'b1 && meas_ready === 1'b1) begin
      if (rst_sample_n !== 1'b1) begin
        failures++;
        if (failures <= PRINT_LIMIT) begin
          $display("%0.1f ns: ERROR: measurement delivered during the tracker reset", $realtime);
        end
      end
      if (received >= expected_count) begin
        failures++;
        if (failures <= PRINT_LIMIT) begin
          $display("%0.1f ns: ERROR: extra measurement %0d: 0x%024h", $realtime, received, meas_data);
        end
      end else begin
        want = expected[received + 1];
        received_status[received] = meas_data[10:8];
        if (meas_data !== want) begin
          failures++;
          if (failures <= PRINT_LIMIT) begin
            $display("%0.1f ns: ERROR: measurement %0d is 0x%024h, expected 0x%024h:%0s%0s%0s%0s%0s%0s%0s%0s", $realtime, received, meas_data, want,
                     field_difference("slot", meas_data, want, 0, 8),
                     field_difference("status", meas_data, want, 8, 3),
                     field_difference("updated", meas_data, want, 11, 1),
                     field_difference("reserved", meas_data, want, 12, 4),
                     field_difference("delay", meas_data, want, 16, 24),
                     field_difference("doppler", meas_data, want, 40, 24),
                     field_difference("rate", meas_data, want, 64, 16),
                     field_difference("quality", meas_data, want, 80, 16));
          end
        end
      end
      if (meas_data[10:8] <= 3'd6) begin
        status_tally[meas_data[10:8]] <= status_tally[meas_data[10:8]] + 1;
      end
      received <= received + 1;
    end
    if (rst_sample_n !== 1'b1) begin
      status_tally <= '0;
    end

    // held measurement must not change
    if (held_valid && rst_sample_n === 1'b1 && (meas_valid !== 1'b1 || meas_data !== held_data)) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $display("%0.1f ns: ERROR: measurement withdrawn or changed while meas_ready was low: 0x%024h became %b 0x%024h", $realtime, held_data, meas_valid, meas_data);
      end
    end
    held_valid = meas_valid === 1'b1 && meas_ready !== 1'b1 && rst_sample_n === 1'b1;
    held_data = meas_data;
  end

  // measured bursts not received as measured
  always @(received or expected_count) begin
    int count;
    count = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (expected[index + 1][10:8] == 3'd0 && (index >= received || received_status[index] != 3'd0)) begin
        count++;
      end
    end
    lost_bursts = count;
  end

endmodule
