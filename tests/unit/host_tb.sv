`timescale 1ns/1ps

module host_tb;

  // clocks from plusargs, in picoseconds
  int hclk_period = 12500;
  int sample_period = 9766;
  int sample_phase = 0;
  int seed = 1;

  logic hclk = 1'b0;
  logic clk_sample = 1'b0;
  logic hresetn_pin = 1'b0;
  logic rst_sample_pin = 1'b0;

  initial begin
    void'($value$plusargs("hclk_ps=%d", hclk_period));
    void'($value$plusargs("sample_ps=%d", sample_period));
    void'($value$plusargs("phase_ps=%d", sample_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial begin
    #1;
    forever begin
      #(hclk_period / 2 * 1ps);
      hclk = ~hclk;
    end
  end

  initial begin
    #1;
    #(sample_phase * 1ps);
    forever begin
      #(sample_period / 2 * 1ps);
      clk_sample = ~clk_sample;
    end
  end

  // resets as at the top level, hresetn straight from its pin
  logic host_reset_n;
  logic sample_reset_n;

  assign host_reset_n = hresetn_pin;

  etrk_reset_sync u_sample_reset (
    .clk         (clk_sample),
    .reset_in_n  (rst_sample_pin),
    .test_mode   (1'b0),
    .reset_out_n (sample_reset_n)
  );

  // bus
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [3:0]  request_byte_enable;
  logic [31:0] request_write_data;
  logic        request_taken;
  logic        response_valid;
  logic [31:0] response_data;

  etrk_host u_dut (
    .hclk                (hclk),
    .hreset_n            (host_reset_n),
    .test_mode           (1'b0),
    .clk_sample          (clk_sample),
    .sample_reset_n      (sample_reset_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hreadyout),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_byte_enable (request_byte_enable),
    .request_write_data  (request_write_data),
    .request_taken       (request_taken),
    .response_valid      (response_valid),
    .response_data       (response_data)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // tracker side: memory behind the queue
  logic [31:0] tracker_memory [int];
  int          applied_address [$];
  logic [31:0] applied_data [$];
  logic [3:0]  applied_enable [$];
  int          taken_count = 0;
  int          take_delay_max = 3;
  int          work_delay_max = 6;
  int          read_delay_min = 0;
  bit          stall = 1'b0;
  bit          answer_late = 1'b0;
  bit          answer_pending = 1'b0;
  logic [31:0] answer_word;
  bit          busy;
  int          countdown;
  logic        held_write;
  logic [15:0] held_address;
  logic [3:0]  held_enable;
  logic [31:0] held_data;
  int          take_wait;

  function automatic logic [31:0] initial_word(int word);
    return 32'h5a00_0000 ^ (word * 32'h0001_0003);
  endfunction

  function automatic logic [31:0] memory_word(int word);
    if (tracker_memory.exists(word)) begin
      return tracker_memory[word];
    end
    return initial_word(word);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_word, logic [31:0] data, logic [3:0] enable);
    logic [31:0] word;
    word = old_word;
    for (int i = 0; i < 4; i++) begin
      if (enable[i]) begin
        word[i*8 +: 8] = data[i*8 +: 8];
      end
    end
    return word;
  endfunction

  always @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      busy <= 1'b0;
      request_taken <= 1'b0;
      response_valid <= 1'b0;
      response_data <= '0;
      take_wait <= 0;
    end else begin
      request_taken <= 1'b0;
      response_valid <= 1'b0;
      // a late answer comes with the next take, as the register block's can
      if (answer_pending) begin
        answer_pending <= 1'b0;
        response_valid <= 1'b1;
        response_data <= answer_word;
      end
      if (!busy) begin
        if (request_valid && !request_taken && !stall) begin
          if (take_wait == 0) begin
            request_taken <= 1'b1;
            busy <= 1'b1;
            countdown <= request_write ? $urandom_range(work_delay_max, 0) : $urandom_range(work_delay_max + read_delay_min, read_delay_min);
            held_write <= request_write;
            held_address <= request_address;
            held_enable <= request_byte_enable;
            held_data <= request_write_data;
            taken_count <= taken_count + 1;
            take_wait <= $urandom_range(take_delay_max, 0);
            if (request_address < 16'h0200 && request_byte_enable != 4'hf) begin
              fail($sformatf("register request with byte enables %b at %h", request_byte_enable, request_address));
            end
          end else begin
            take_wait <= take_wait - 1;
          end
        end
      end else if (countdown > 0) begin
        countdown <= countdown - 1;
      end else begin
        busy <= 1'b0;
        if (held_write) begin
          tracker_memory[int'(held_address[15:2])] = merge(memory_word(int'(held_address[15:2])), held_data, held_enable);
          applied_address.push_back(int'(held_address));
          applied_data.push_back(held_data);
          applied_enable.push_back(held_enable);
        end else if (answer_late) begin
          answer_pending <= 1'b1;
          answer_word <= memory_word(int'(held_address[15:2]));
        end else begin
          response_valid <= 1'b1;
          response_data <= memory_word(int'(held_address[15:2]));
        end
      end
    end
  end

  // bus master with pipelined address and data phases
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          tag;
  } transfer_t;

  typedef struct {
    transfer_t   transfer;
    logic        resp;
    logic [31:0] rdata;
    realtime     finished;
  } result_t;

  transfer_t outgoing [$];
  result_t   results [$];
  transfer_t address_stage;
  transfer_t data_stage;
  bit        address_valid = 1'b0;
  bit        data_valid = 1'b0;
  int        data_cycles = 0;
  int        next_tag = 0;
  logic      last_resp = 1'b0;
  logic      last_ready = 1'b1;

  task automatic drive_bus();
    htrans = address_valid ? 2'b10 : 2'b00;
    hsel = address_valid;
    haddr = address_valid ? address_stage.address : 16'h0;
    hwrite = address_valid ? address_stage.write : 1'b0;
    hsize = address_valid ? address_stage.size : 3'd2;
    hwdata = (data_valid && data_stage.write) ? data_stage.data : 32'h0;
  endtask

  initial begin
    address_valid = 1'b0;
    data_valid = 1'b0;
    drive_bus();
  end

  always @(posedge hclk) begin
    if (!host_reset_n) begin
      address_valid = 1'b0;
      data_valid = 1'b0;
      outgoing.delete();
      last_resp = 1'b0;
      last_ready = 1'b1;
    end else begin
      // two-cycle error response
      if (last_resp && !last_ready && !(hresp && hreadyout)) begin
        fail("error response not followed by its second cycle");
      end
      if (hresp && hreadyout && !(last_resp && !last_ready)) begin
        fail("error response of one cycle");
      end
      if (hresp && !hreadyout && !(data_valid)) begin
        fail("error response without a transfer");
      end
      last_resp = hresp;
      last_ready = hreadyout;
      if (hreadyout) begin
        if (data_valid) begin
          result_t result;
          result.transfer = data_stage;
          result.resp = hresp;
          result.rdata = hrdata;
          result.finished = $realtime;
          results.push_back(result);
        end else if (hresp) begin
          fail("response without a transfer");
        end
        data_stage = address_stage;
        data_valid = address_valid;
        data_cycles = 0;
        if (outgoing.size() > 0) begin
          address_stage = outgoing.pop_front();
          address_valid = 1'b1;
        end else begin
          address_valid = 1'b0;
        end
      end else begin
        data_cycles++;
        if (data_cycles > 3000) begin
          fail($sformatf("transfer to %h hangs", data_stage.address));
          $finish;
        end
      end
    end
    #1ps;
    drive_bus();
  end

  function automatic int queue_transfer(bit write, logic [15:0] address, logic [2:0] size, logic [31:0] data);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.data = data;
    transfer.tag = next_tag;
    next_tag++;
    outgoing.push_back(transfer);
    return transfer.tag;
  endfunction

  task automatic wait_results(int count);
    int limit;
    limit = 0;
    while (results.size() < count) begin
      @(posedge hclk);
      limit++;
      if (limit > 200000) begin
        fail("results never arrive");
        $finish;
      end
    end
  endtask

  function automatic logic [3:0] enable_of(logic [15:0] address, logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << address[1:0];
      3'd1: return address[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  // expected memory as the bus sees it
  logic [31:0] model [int];
  int          expected_address [$];
  logic [31:0] expected_data [$];
  logic [3:0]  expected_enable [$];

  function automatic logic [31:0] model_word(int word);
    if (model.exists(word)) begin
      return model[word];
    end
    return initial_word(word);
  endfunction

  function automatic logic [31:0] lane_mask(logic [3:0] enable);
    logic [31:0] mask;
    for (int i = 0; i < 4; i++) begin
      mask[i*8 +: 8] = {8{enable[i]}};
    end
    return mask;
  endfunction

  // result checks; errors_expected is 0 for never, 1 for always, 2 for either
  task automatic check_results(int errors_expected, bit check_data);
    while (results.size() > 0) begin
      result_t result;
      logic [3:0] enable;
      int word;
      result = results.pop_front();
      enable = enable_of(result.transfer.address, result.transfer.size);
      word = int'(result.transfer.address[15:2]);
      if (errors_expected == 0 && result.resp) begin
        fail($sformatf("transfer %0d to %h ended with ERROR", result.transfer.tag, result.transfer.address));
      end
      if (errors_expected == 1 && !result.resp) begin
        fail($sformatf("transfer %0d to %h ended OKAY, ERROR expected", result.transfer.tag, result.transfer.address));
      end
      if (!result.resp && result.transfer.address >= 16'h0100) begin
        if (result.transfer.write) begin
          model[word] = merge(model_word(word), result.transfer.data, enable);
          expected_address.push_back(int'(result.transfer.address));
          expected_data.push_back(result.transfer.data);
          expected_enable.push_back(enable);
        end else if (check_data && ((result.rdata ^ model_word(word)) & lane_mask(enable)) != 0) begin
          fail($sformatf("read %0d of %h gave %h, expected %h", result.transfer.tag, result.transfer.address, result.rdata, model_word(word)));
        end
      end
    end
  endtask

  // applied writes must be the completed writes, in order
  task automatic check_order(bit exact);
    int position;
    position = 0;
    foreach (applied_address[i]) begin
      while (position < expected_address.size() &&
             !(expected_address[position] == applied_address[i] && expected_data[position] == applied_data[i] &&
               expected_enable[position] == applied_enable[i])) begin
        if (exact) begin
          fail($sformatf("write %0d to %h not applied in order", position, expected_address[position]));
        end
        position++;
      end
      if (position == expected_address.size()) begin
        fail($sformatf("applied write to %h was never completed on the bus", applied_address[i]));
        break;
      end
      position++;
    end
    if (exact && position != expected_address.size()) begin
      fail($sformatf("%0d completed writes never applied", expected_address.size() - position));
    end
    applied_address.delete();
    applied_data.delete();
    applied_enable.delete();
    expected_address.delete();
    expected_data.delete();
    expected_enable.delete();
  endtask

  task automatic resync_model();
    model = tracker_memory;
  endtask

  function automatic logic [15:0] random_memory_address(logic [2:0] size);
    logic [15:0] address;
    address = {($urandom_range(1, 0) == 0) ? 4'h4 : 4'h8, 6'd0, 6'($urandom_range(15, 0))};
    address[7:2] = 6'($urandom_range(15, 0));
    if (size == 3'd1) begin
      address[0] = 1'b0;
    end
    if (size == 3'd2) begin
      address[1:0] = 2'd0;
    end
    return address;
  endfunction

  task automatic random_traffic(int count, int register_share);
    for (int i = 0; i < count; i++) begin
      bit write;
      logic [2:0] size;
      logic [15:0] address;
      int dummy;
      write = $urandom_range(2, 0) != 0;
      if ($urandom_range(99, 0) < register_share) begin
        size = 3'd2;
        address = 16'h0100 | 16'($urandom_range(15, 0) * 4);
      end else begin
        size = 3'($urandom_range(2, 0));
        address = random_memory_address(size);
      end
      dummy = queue_transfer(write, address, size, $urandom);
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (outgoing.size() > 0 || address_valid || data_valid) begin
      @(posedge hclk);
      limit++;
      if (limit > 200000) begin
        fail("bus never drains");
        $finish;
      end
    end
    repeat (4) @(posedge hclk);
  endtask

  task automatic quiet();
    drain();
    while (request_valid || busy || u_dut.u_ahb.queue_level != 0) begin
      @(posedge hclk);
    end
    repeat (20) @(posedge clk_sample);
  endtask

  // pushes into the queue
  int pushed_count = 0;

  always @(posedge hclk) begin
    if (host_reset_n && u_dut.push && !u_dut.write_blocked) begin
      pushed_count++;
    end
  end

  task automatic host_status_check(logic [2:0] expected, string where);
    int first;
    results.delete();
    first = queue_transfer(1'b0, 16'h0004, 3'd2, 32'h0);
    drain();
    if (results.size() != 1 || results[0].resp || results[0].rdata[2:0] != expected) begin
      fail($sformatf("HOST_STATUS %s reads %b, expected %b", where, results[0].rdata[2:0], expected));
    end
    results.delete();
  endtask

  // single transfers
  task automatic single(bit write, logic [15:0] address, logic [2:0] size, logic [31:0] data, output result_t result);
    int dummy;
    results.delete();
    dummy = queue_transfer(write, address, size, data);
    wait_results(1);
    result = results.pop_front();
  endtask

  // first address phase in the first cycle after the reset ends
  task automatic first_cycle_access(bit host_side, string which);
    logic [15:0] address;
    logic [31:0] data;
    int dummy;
    address = 16'h8040;
    data = $urandom;
    results.delete();
    if (host_side) begin
      @(posedge host_reset_n);
    end else begin
      @(posedge hclk);
    end
    #2ps;
    if (address_valid || data_valid || outgoing.size() != 0) begin
      fail("bus not idle at the end of the reset");
    end
    address_stage.write = 1'b1;
    address_stage.address = address;
    address_stage.size = 3'd2;
    address_stage.data = data;
    address_stage.tag = next_tag;
    next_tag++;
    address_valid = 1'b1;
    drive_bus();
    dummy = queue_transfer(1'b0, address, 3'd2, 32'h0);
    wait_results(2);
    if (results[0].resp || results[1].resp) begin
      fail($sformatf("access in the first cycle after the %s reset did not complete OKAY", which));
    end else if (results[1].rdata != data) begin
      fail($sformatf("read after the %s reset gave %h, expected %h", which, results[1].rdata, data));
    end
    results.delete();
    model[int'(address[15:2])] = data;
  endtask

  int taken_at_release;

  initial begin
    result_t result;
    int tag;
    int okay_count;
    realtime start;

    hsel = 1'b0;
    repeat (5) @(posedge clk_sample);
    repeat (5) @(posedge hclk);
    #3ns;
    hresetn_pin = 1'b1;
    #7ns;
    rst_sample_pin = 1'b1;
    repeat (10) @(posedge hclk);

    // identity and status
    single(1'b0, 16'h0000, 3'd2, 32'h0, result);
    if (result.resp || result.rdata != 32'h4554_0001) fail($sformatf("ID reads %h", result.rdata));
    host_status_check(3'b100, "after reset");

    // random traffic, ordered writes and reads after writes
    random_traffic(400, 20);
    drain();
    check_results(0, 1'b1);
    quiet();
    check_order(1'b1);
    if (taken_count != pushed_count) fail($sformatf("%0d requests pushed, %0d taken", pushed_count, taken_count));

    // error responses with no effect
    begin
      int taken_before;
      taken_before = taken_count;
      tag = queue_transfer(1'b0, 16'h2000, 3'd2, 32'h0);
      tag = queue_transfer(1'b1, 16'hc000, 3'd2, 32'h1);
      tag = queue_transfer(1'b1, 16'h0200, 3'd2, 32'h1);
      tag = queue_transfer(1'b1, 16'h5000, 3'd0, 32'h1);
      tag = queue_transfer(1'b1, 16'h0104, 3'd0, 32'h1);
      tag = queue_transfer(1'b0, 16'h0106, 3'd1, 32'h1);
      tag = queue_transfer(1'b1, 16'h0004, 3'd1, 32'h2);
      tag = queue_transfer(1'b0, 16'h0001, 3'd0, 32'h0);
      tag = queue_transfer(1'b1, 16'h4002, 3'd2, 32'h0);
      tag = queue_transfer(1'b1, 16'h8001, 3'd1, 32'h0);
      tag = queue_transfer(1'b0, 16'h4000, 3'd3, 32'h0);
      drain();
      check_results(1, 1'b0);
      quiet();
      if (taken_count != taken_before) fail("an ERROR transfer reached the tracker");
    end

    // back to back, errors between good transfers
    random_traffic(20, 30);
    tag = queue_transfer(1'b1, 16'h0300, 3'd2, 32'h0);
    random_traffic(20, 30);
    drain();
    begin
      int error_seen;
      error_seen = 0;
      foreach (results[i]) begin
        if (results[i].resp) error_seen++;
      end
      if (error_seen != 1) fail($sformatf("%0d errors among mixed transfers, 1 expected", error_seen));
      results = results.find(item) with (item.transfer.address != 16'h0300);
    end
    check_results(0, 1'b1);
    quiet();
    check_order(1'b1);

    // back-pressure: eight posted writes then the ninth waits
    stall = 1'b1;
    repeat (4) @(posedge clk_sample);
    for (int i = 0; i < 5; i++) begin
      tag = queue_transfer(1'b1, 16'h4100 + 16'(i * 4), 3'd2, $urandom);
    end
    drain();
    check_results(0, 1'b1);
    host_status_check(3'b000, "with entries queued");
    for (int i = 5; i < 12; i++) begin
      tag = queue_transfer(1'b1, 16'h4100 + 16'(i * 4), 3'd2, $urandom);
    end
    repeat (60) @(posedge hclk);
    okay_count = results.size() + 5;
    if (okay_count != 8) fail($sformatf("%0d posted writes completed against a stalled tracker, 8 expected", okay_count));
    if (hreadyout) fail("hreadyout high while the queue is full");
    stall = 1'b0;
    drain();
    check_results(0, 1'b1);
    quiet();
    check_order(1'b1);
    host_status_check(3'b100, "after the queue drains");

    // host reset alone with a read in flight
    work_delay_max = 40;
    read_delay_min = 100;
    random_traffic(30, 20);
    tag = queue_transfer(1'b0, 16'h8100, 3'd2, 32'h0);
    random_traffic(10, 20);
    @(posedge clk_sample iff (busy && !held_write));
    repeat ($urandom_range(20, 0)) @(posedge hclk);
    #2ns;
    hresetn_pin = 1'b0;
    read_delay_min = 0;
    #($urandom_range(200, 40) * 1ns);
    hresetn_pin = 1'b1;
    taken_at_release = taken_count;
    first_cycle_access(1'b1, "host");
    work_delay_max = 6;
    quiet();
    if (taken_count != taken_at_release + 2) fail($sformatf("%0d requests taken after the host reset, 2 expected", taken_count - taken_at_release));
    results.delete();
    expected_address.delete();
    expected_data.delete();
    expected_enable.delete();
    applied_address.delete();
    applied_data.delete();
    applied_enable.delete();
    resync_model();
    random_traffic(100, 20);
    drain();
    check_results(0, 1'b1);
    quiet();
    check_order(1'b1);

    // the answer of a read abandoned by a host reset meets the next read
    answer_late = 1'b1;
    take_delay_max = 0;
    read_delay_min = 100;
    tag = queue_transfer(1'b0, 16'h8100, 3'd2, 32'h0);
    @(posedge clk_sample iff (busy && !held_write));
    #2ns;
    hresetn_pin = 1'b0;
    read_delay_min = 0;
    #40ns;
    hresetn_pin = 1'b1;
    single(1'b0, 16'h8044, 3'd2, 32'h0, result);
    if (result.resp || result.rdata != model_word(int'(16'h8044 >> 2))) begin
      fail($sformatf("first read after a host reset gave %h, expected %h", result.rdata, model_word(int'(16'h8044 >> 2))));
    end
    single(1'b0, 16'h8044, 3'd2, 32'h0, result);
    if (result.resp || result.rdata != model_word(int'(16'h8044 >> 2))) fail("second read after a host reset");
    answer_late = 1'b0;
    take_delay_max = 3;
    quiet();
    results.delete();

    // tracker reset alone with a read in flight
    work_delay_max = 40;
    random_traffic(30, 20);
    tag = queue_transfer(1'b0, 16'h8104, 3'd2, 32'h0);
    @(posedge hclk iff (data_valid && !data_stage.write && hreadyout == 1'b0));
    repeat ($urandom_range(6, 0)) @(posedge hclk);
    #3ns;
    rst_sample_pin = 1'b0;
    #($urandom_range(400, 150) * 1ns);
    drain();
    begin
      bit read_error;
      read_error = 1'b0;
      foreach (results[i]) begin
        if (results[i].transfer.tag == tag && results[i].resp) read_error = 1'b1;
      end
      if (!read_error) fail("read waiting during the tracker reset did not end with ERROR");
    end
    host_status_check(3'b111, "during the tracker reset");
    // a write meets the reset and ends with ERROR
    single(1'b1, 16'h8108, 3'd2, 32'h1234, result);
    if (!result.resp) fail("write during the tracker reset did not end with ERROR");
    single(1'b0, 16'h4108, 3'd0, 32'h0, result);
    if (!result.resp) fail("read during the tracker reset did not end with ERROR");
    rst_sample_pin = 1'b1;
    taken_at_release = taken_count;
    work_delay_max = 6;
    first_cycle_access(1'b0, "tracker");
    // sticky status clears by writing one
    host_status_check(3'b110, "after the tracker reset");
    single(1'b1, 16'h0004, 3'd2, 32'h2, result);
    host_status_check(3'b100, "after clearing");
    quiet();
    if (taken_count != taken_at_release + 2) fail($sformatf("%0d requests taken after the tracker reset, 2 expected", taken_count - taken_at_release));
    results.delete();
    expected_address.delete();
    expected_data.delete();
    expected_enable.delete();
    applied_address.delete();
    applied_data.delete();
    applied_enable.delete();
    resync_model();
    random_traffic(100, 20);
    drain();
    check_results(0, 1'b1);
    quiet();
    check_order(1'b1);

    // short tracker reset during a read ends it with ERROR
    for (int round = 0; round < 16; round++) begin
      work_delay_max = 60;
      results.delete();
      tag = queue_transfer(1'b0, 16'h8110, 3'd2, 32'h0);
      @(posedge hclk iff (data_valid && !data_stage.write && hreadyout == 1'b0));
      repeat ($urandom_range(5, 0)) @(posedge hclk);
      #($urandom_range(12, 0) * 1ns);
      rst_sample_pin = 1'b0;
      #((round < 4 ? 50 : (round < 10 ? $urandom_range(16, 4) : $urandom_range(50, 4))) * 1ns);
      rst_sample_pin = 1'b1;
      taken_at_release = taken_count;
      wait_results(1);
      if (!results[0].resp) fail("read during a short tracker reset did not end with ERROR");
      work_delay_max = 6;
      quiet();
      if (taken_count != taken_at_release) fail("a request was taken again after a short tracker reset");
      results.delete();
      resync_model();
      random_traffic(20, 20);
      drain();
      check_results(0, 1'b1);
      quiet();
      expected_address.delete();
      expected_data.delete();
      expected_enable.delete();
      applied_address.delete();
      applied_data.delete();
      applied_enable.delete();
    end

    // tracker reset in mid-traffic, then order still holds for later writes
    random_traffic(60, 20);
    repeat ($urandom_range(40, 10)) @(posedge hclk);
    rst_sample_pin = 1'b0;
    #($urandom_range(300, 50) * 1ns);
    rst_sample_pin = 1'b1;
    drain();
    check_results(2, 1'b0);
    quiet();
    check_order(1'b0);
    resync_model();
    random_traffic(100, 20);
    drain();
    check_results(0, 1'b1);
    quiet();
    check_order(1'b1);

    if (errors == 0) begin
      $display("PASS host hclk %0d ps, clk_sample %0d ps, phase %0d ps, seed %0d", hclk_period, sample_period, sample_phase, seed);
    end else begin
      $error("FAIL host: %0d errors", errors);
    end
    $finish;
  end

endmodule
