module etrk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import etrk_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 12.5;
  localparam real HCLK_PHASE_NS = 3.71;
  localparam int LATENCY_LIMIT = 80;
  localparam int DRAIN_CYCLES = 30000;
  localparam int QUIET_CYCLES = 1000;
  localparam int GUARD_CYCLES = 16;

  // tracker registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] HOST_STATUS = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0100;
  localparam logic [15:0] STATUS = 16'h0104;
  localparam logic [15:0] PEAK_THRESHOLD = 16'h0108;
  localparam logic [15:0] DELAY_GAIN = 16'h010C;
  localparam logic [15:0] DOPPLER_GAIN = 16'h0110;
  localparam logic [15:0] RATE_GAIN = 16'h0114;
  localparam logic [15:0] DELAY_PER_DOPPLER = 16'h0118;
  localparam logic [15:0] REPLICA_CONTROL = 16'h011C;
  localparam logic [15:0] MEASURED_COUNT = 16'h0120;
  localparam logic [15:0] BANK_REJECT_COUNT = 16'h013C;
  localparam logic [15:0] OVERRUN_COUNT = 16'h0140;
  localparam logic [15:0] LATENCY_LAST = 16'h0144;
  localparam logic [15:0] LATENCY_MAX = 16'h0148;
  localparam logic [15:0] TIME = 16'h014C;
  localparam logic [15:0] UNLISTED = 16'h01FC;
  localparam logic [31:0] ID_VALUE = 32'h4554_0001;

  real  period_ns;
  logic clk_sample;
  logic hclk;
  logic rst_sample_n;
  logic hresetn;

  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] desc_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [95:0] meas_data;
  logic        meas_valid;
  logic        meas_ready;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  string        test;
  logic [127:0] script [0:SCRIPT_CAPACITY-1];
  logic         clear;
  logic         loaded;
  logic         started;
  logic         case_over;
  int           sample_count;
  int           host_commands;
  int           failures;
  logic         count_clear_used;

  // clocks
  initial begin
    period_ns = 9.765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_sample = 1'b0;
    for (longint edge_number = 1; ; edge_number++) begin
      #(real'(edge_number) * period_ns / 2.0 - $realtime);
      clk_sample = ~clk_sample;
    end
  end

  initial begin
    hclk = 1'b0;
    for (longint edge_number = 0; ; edge_number++) begin
      #(HCLK_PHASE_NS + real'(edge_number) * HCLK_PERIOD_NS / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  etrk dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .meas_data     (meas_data),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // sample stream
  int     sample_index;
  int     since_reset;
  logic   stream_done;
  longint first_accept_ps;
  longint last_accept_ps;

  etrk_stream_driver u_stream (
    .clk_sample      (clk_sample),
    .rst_sample_n    (rst_sample_n),
    .clear           (clear),
    .start           (loaded),
    .sample_count    (sample_count),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .sample_index    (sample_index),
    .since_reset     (since_reset),
    .done            (stream_done),
    .first_accept_ps (first_accept_ps),
    .last_accept_ps  (last_accept_ps)
  );

  // descriptors
  int   descriptors_accepted;
  logic descriptors_done;

  etrk_desc_driver u_descriptors (
    .clk_sample   (clk_sample),
    .start        (loaded),
    .sample_index (sample_index),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .accepted     (descriptors_accepted),
    .done         (descriptors_done)
  );

  // measurements
  int               expected_count;
  int               received;
  int               lost_bursts;
  int               measurement_failures;
  logic             stalls_done;
  logic [6:0][31:0] status_tally;

  etrk_meas_checker u_measurements (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .clear          (clear),
    .start          (loaded),
    .sample_index   (sample_index),
    .meas_data      (meas_data),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .expected_count (expected_count),
    .received       (received),
    .lost_bursts    (lost_bursts),
    .failures       (measurement_failures),
    .stalls_done    (stalls_done),
    .status_tally   (status_tally)
  );

  // port rules
  int port_failures;
  int tracker_reset_edges;

  etrk_port_checker u_ports (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .clear         (clear),
    .s_axis_tready (s_axis_tready),
    .desc_ready    (desc_ready),
    .meas_valid    (meas_valid),
    .failures      (port_failures),
    .reset_edges   (tracker_reset_edges)
  );

  // host bus
  logic          request_valid;
  logic          request_urgent;
  host_request_t request;
  logic          response_valid;
  logic [15:0]   response_tag;
  logic [31:0]   response_data;
  logic          response_error;
  logic          response_abandoned;
  logic          master_busy;
  int            master_failures;
  int            master_transfers;
  int            master_abandoned;
  int            master_start_edge;

  etrk_ahb_master u_master (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clear              (clear),
    .start_edge         (master_start_edge),
    .request_valid      (request_valid),
    .request_urgent     (request_urgent),
    .request            (request),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .response_valid     (response_valid),
    .response_tag       (response_tag),
    .response_data      (response_data),
    .response_error     (response_error),
    .response_abandoned (response_abandoned),
    .busy               (master_busy),
    .failures           (master_failures),
    .transfers          (master_transfers),
    .abandoned          (master_abandoned)
  );

  int monitor_failures;
  int reset_wait_checks;
  int tracker_first_accesses;
  int host_first_accesses;

  etrk_ahb_monitor u_monitor (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .rst_sample_n           (rst_sample_n),
    .clear                  (clear),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hready                 (hreadyout),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .failures               (monitor_failures),
    .reset_wait_checks      (reset_wait_checks),
    .tracker_first_accesses (tracker_first_accesses),
    .host_first_accesses    (host_first_accesses)
  );

  // urgent requests go first, ordinary ones wait while the bus is kept quiet
  host_request_t ordinary_requests[$];
  host_request_t urgent_requests[$];
  logic          host_guard;
  int            next_tag;

  always @(posedge hclk) begin
    if (clear) begin
      request_valid <= 1'b0;
    end else if (urgent_requests.size() != 0) begin
      request <= urgent_requests.pop_front();
      request_urgent <= 1'b1;
      request_valid <= 1'b1;
    end else if (!host_guard && ordinary_requests.size() != 0) begin
      request <= ordinary_requests.pop_front();
      request_urgent <= 1'b0;
      request_valid <= 1'b1;
    end else begin
      request_valid <= 1'b0;
    end
  end

  function automatic host_request_t make_request(logic write, logic [15:0] address, logic [2:0] size, logic [31:0] data,
                                                 logic [1:0] expect_response, logic [31:0] mask);
    host_request_t item;
    item.tag = 16'(next_tag);
    next_tag++;
    item.write = write;
    item.address = address;
    item.size = size;
    item.write_data = write ? data : 32'h0;
    item.expect_response = expect_response;
    item.expect_data = write ? 32'h0 : data;
    item.mask = write ? 32'h0 : mask;
    return item;
  endfunction

  function automatic logic host_quiet();
    return ordinary_requests.size() == 0 && urgent_requests.size() == 0 && request_valid !== 1'b1 && master_busy !== 1'b1;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("%0.1f ns: ERROR: %0s", $realtime, message);
  endtask

  task automatic await_response(host_request_t item, int limit, output logic [31:0] data, output logic error);
    int cycles;
    cycles = 0;
    data = '0;
    error = 1'b1;
    forever begin
      @(posedge hclk);
      if (response_valid === 1'b1 && response_tag == item.tag) begin
        data = response_data;
        error = response_error | response_abandoned;
        break;
      end
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no response to the access at 0x%04h within %0d cycles", item.address, limit));
        break;
      end
    end
  endtask

  task automatic access(logic write, logic [15:0] address, logic [2:0] size, logic [31:0] data, logic [1:0] expect_response,
                        logic [31:0] mask, output logic [31:0] read_data);
    host_request_t item;
    logic          error;
    item = make_request(write, address, size, data, expect_response, mask);
    ordinary_requests.push_back(item);
    await_response(item, 4000, read_data, error);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, SIZE_WORD, data, EXPECT_OKAY, 32'h0, ignored);
  endtask

  task automatic check_read(logic [15:0] address, logic [2:0] size, logic [31:0] value, logic [31:0] mask);
    logic [31:0] ignored;
    access(1'b0, address, size, value, EXPECT_OKAY, mask, ignored);
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, SIZE_WORD, 32'h0, EXPECT_OKAY, 32'h0, value);
  endtask

  task automatic expect_error(logic write, logic [15:0] address, logic [2:0] size);
    logic [31:0] ignored;
    access(write, address, size, 32'h0, EXPECT_ERROR, 32'h0, ignored);
  endtask

  task automatic wait_host_quiet(int limit);
    int cycles;
    cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
    end while (!host_quiet() && cycles < limit);
    if (!host_quiet()) begin
      fail("host bus still busy");
    end
  endtask

  // the request queue drains through the crossing, with no stated bound
  task automatic await_queue_empty();
    logic [31:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_word(HOST_STATUS, value);
      if (value[2] === 1'b1) begin
        return;
      end
    end
    fail("HOST_STATUS never showed the request queue empty");
  endtask

  // first-cycle accesses read an unlisted tracker register, which reads 0
  int expected_tracker_first;
  int expected_host_first;

  task automatic release_tracker_with_access();
    wait_host_quiet(400);
    urgent_requests.push_back(make_request(1'b0, UNLISTED, SIZE_WORD, 32'h0, EXPECT_OKAY, 32'hFFFF_FFFF));
    expected_tracker_first++;
    @(posedge hclk);
    #(5ns);
    rst_sample_n = 1'b1;
  endtask

  task automatic release_host_with_access(logic [15:0] address, logic [31:0] value);
    urgent_requests.push_back(make_request(1'b0, address, SIZE_WORD, value, EXPECT_OKAY, 32'hFFFF_FFFF));
    expected_host_first++;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // files
  task automatic load();
    int          handle;
    string       names[3];
    names = '{"samples.hex", "script.hex", "expected.hex"};
    if (test == "") begin
      fail("empty case name in +test");
      return;
    end
    foreach (names[index]) begin
      handle = $fopen(path_of(test, names[index]), "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %0s", path_of(test, names[index])));
        return;
      end
      $fclose(handle);
    end
    foreach (script[line]) begin
      script[line] = 'x;
    end
    $readmemh(path_of(test, "script.hex"), script);
    sample_count = -1;
    host_commands = 0;
    count_clear_used = 1'b0;
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        sample_count = at_of(script[line]);
        break;
      end
      if (opcode_of(script[line]) inside {OP_HOST_WRITE, OP_HOST_READ, OP_HOST_READ_ERROR}) begin
        host_commands++;
      end
      if (opcode_of(script[line]) === OP_HOST_WRITE && script[line][15:0] == CONTROL && script[line][33] === 1'b1) begin
        count_clear_used = 1'b1;
      end
    end
    if (sample_count < 0) begin
      fail("script has no END command");
    end else if (sample_count > SAMPLE_CAPACITY) begin
      fail($sformatf("%0d samples, more than the %0d the testbench holds", sample_count, SAMPLE_CAPACITY));
    end else begin
      loaded = 1'b1;
    end
  endtask

  // the host reset ends first, with decode and reset checks before the tracker's
  task automatic start_case();
    logic [31:0] ignored;

    repeat (8) @(posedge hclk);
    release_host_with_access(ID, ID_VALUE);
    wait_host_quiet(100);

    // tracker still in reset, and whether a reset that began inside the host reset counts as seen is not stated
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0001, 32'h0000_0001);
    expect_error(1'b0, 16'h0200, SIZE_WORD);
    expect_error(1'b1, 16'h2000, SIZE_WORD);
    expect_error(1'b0, 16'h5000, SIZE_WORD);
    expect_error(1'b1, 16'h9000, SIZE_WORD);
    expect_error(1'b0, 16'hFFFC, SIZE_WORD);
    expect_error(1'b0, ID, SIZE_BYTE);
    expect_error(1'b1, HOST_STATUS, SIZE_HALFWORD);
    expect_error(1'b1, CONTROL, SIZE_BYTE);
    expect_error(1'b0, 16'h0102, SIZE_HALFWORD);
    expect_error(1'b1, CONTROL, SIZE_WORD);
    expect_error(1'b0, PEAK_THRESHOLD, SIZE_WORD);
    expect_error(1'b0, 16'h4000, SIZE_WORD);
    expect_error(1'b1, 16'h8000, SIZE_BYTE);
    check_read(ID, SIZE_WORD, ID_VALUE, 32'hFFFF_FFFF);

    // tracker reset ends
    host_guard = 1'b1;
    release_tracker_with_access();
    host_guard = 1'b0;
    wait_host_quiet(200);
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0000, 32'h0000_0001);
    write_word(HOST_STATUS, 32'h0000_0002);
    ordinary_requests.push_back(make_request(1'b1, UNLISTED, SIZE_WORD, 32'h0, EXPECT_OKAY, 32'h0));
    ordinary_requests.push_back(make_request(1'b1, UNLISTED, SIZE_WORD, 32'h0, EXPECT_OKAY, 32'h0));
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0000, 32'h0000_0007);
    await_queue_empty();
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0004, 32'h0000_0007);
    check_read(UNLISTED, SIZE_WORD, 32'h0, 32'hFFFF_FFFF);
    started = 1'b1;
  endtask

  // script host commands in file order
  logic host_script_done;

  task automatic run_host_script();
    host_script_done = 1'b0;
    wait (started);
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      logic [127:0] command;
      command = script[line];
      if (opcode_of(command) === OP_END) begin
        break;
      end
      if (opcode_of(command) inside {OP_HOST_WRITE, OP_HOST_READ, OP_HOST_READ_ERROR}) begin
        while (sample_index < at_of(command)) begin
          @(posedge hclk);
        end
        case (opcode_of(command))
          OP_HOST_WRITE: ordinary_requests.push_back(make_request(1'b1, command[15:0], command[18:16], command[63:32],
                                                                  command[64] ? EXPECT_ERROR : EXPECT_OKAY, 32'h0));
          OP_HOST_READ: ordinary_requests.push_back(make_request(1'b0, command[15:0], command[18:16], command[63:32],
                                                                 EXPECT_OKAY, command[95:64]));
          default: ordinary_requests.push_back(make_request(1'b0, command[15:0], command[18:16], 32'h0, EXPECT_ERROR, 32'h0));
        endcase
      end
    end
    host_script_done = 1'b1;
  endtask

  // script tracker resets, each ended with an access in the first cycle after it
  logic tracker_resets_done;

  task automatic run_tracker_resets();
    int cycles;
    tracker_resets_done = 1'b0;
    wait (started);
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        break;
      end
      if (opcode_of(script[line]) === OP_RESET_TRACKER) begin
        cycles = int'(script[line][31:0]);
        do begin
          @(posedge clk_sample);
        end while (sample_index < at_of(script[line]));
        #(1ns);
        rst_sample_n = 1'b0;
        repeat (cycles > GUARD_CYCLES ? cycles - GUARD_CYCLES : 0) begin
          @(posedge clk_sample);
        end
        host_guard = 1'b1;
        repeat (cycles > GUARD_CYCLES ? GUARD_CYCLES : cycles) begin
          @(posedge clk_sample);
        end
        release_tracker_with_access();
        host_guard = 1'b0;
      end
    end
    tracker_resets_done = 1'b1;
  endtask

  // script host resets
  logic host_resets_done;

  task automatic run_host_resets();
    host_resets_done = 1'b0;
    wait (started);
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        break;
      end
      if (opcode_of(script[line]) === OP_RESET_HOST_EARLY) begin
        host_reset_early_access(script[line]);
      end
      if (opcode_of(script[line]) === OP_RESET_HOST_IN_READ) begin
        host_reset_in_read(script[line]);
      end
      if (opcode_of(script[line]) === OP_RESET_HOST) begin
        do begin
          @(posedge hclk);
        end while (sample_index < at_of(script[line]));
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (int'(script[line][31:0])) begin
          @(posedge hclk);
        end
        release_host_with_access(UNLISTED, 32'h0);
      end
    end
    host_resets_done = 1'b1;
  endtask

  task automatic urgent_access(host_request_t item, output logic [31:0] data);
    logic error;
    urgent_requests.push_back(item);
    await_response(item, 4000, data, error);
  endtask

  // Script command: a host reset of [15:0] hclk cycles, low and high on falling
  // hclk edges, with the first address phase after it sampled at edge [23:16]
  // after the rise. That access writes [63:32] to PEAK_THRESHOLD, after a
  // HOST_STATUS read when [24] is set. The threshold is read back and restored.
  task automatic host_reset_early_access(logic [127:0] command);
    int            cycles;
    int            edge_number;
    logic          status_first;
    logic [31:0]   value;
    logic [31:0]   saved;
    logic [31:0]   data;
    logic          error;
    host_request_t status_read;
    host_request_t write;
    host_request_t placed[$];

    cycles = int'(command[15:0]);
    edge_number = int'(command[23:16]);
    status_first = command[24];
    value = command[63:32];
    while (sample_index < at_of(command)) begin
      @(posedge hclk);
    end
    host_guard = 1'b1;
    wait_host_quiet(400);
    urgent_access(make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, 32'h0, EXPECT_OKAY, 32'h0), saved);
    wait_host_quiet(100);

    // HOST_STATUS [0] is specified only for the first two cycles, [2] throughout
    status_read = make_request(1'b0, HOST_STATUS, SIZE_WORD, 32'h0000_0005, EXPECT_OKAY,
                               edge_number <= 2 ? 32'h0000_0005 : 32'h0000_0004);
    write = make_request(1'b1, PEAK_THRESHOLD, SIZE_WORD, value, EXPECT_OKAY, 32'h0);
    if (status_first) begin
      placed.push_back(status_read);
    end
    placed.push_back(write);
    if (cycles < placed.size() + 1) begin
      fail($sformatf("host reset of %0d cycles too short to queue %0d accesses", cycles, placed.size()));
      cycles = placed.size() + 1;
    end

    // The accesses reach the master while hresetn is low, one a cycle. The
    // master puts each urgent request at the head of its queue, so they are
    // handed over last first.
    @(negedge hclk);
    hresetn = 1'b0;
    master_start_edge = edge_number - 1;
    for (int index = placed.size() - 1; index >= 0; index--) begin
      urgent_requests.push_back(placed[index]);
      if (edge_number + index == 3) begin
        expected_host_first++;
      end
    end
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    $display("%0.1f ns: host reset of %0d cycles ended, first address phase at edge %0d, %0s", $realtime, cycles,
             edge_number, status_first ? "HOST_STATUS read then write" : "write");

    // the master checks the status read's data
    await_response(write, 400, data, error);
    master_start_edge = 2;
    wait_host_quiet(100);
    urgent_access(make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, value, EXPECT_OKAY, 32'hFFFF_FFFF), data);
    if (data !== value) begin
      fail($sformatf("write of 0x%08h at edge %0d after the host reset was lost, PEAK_THRESHOLD reads 0x%08h",
                     value, edge_number, data));
    end
    urgent_access(make_request(1'b1, PEAK_THRESHOLD, SIZE_WORD, saved, EXPECT_OKAY, 32'h0), data);
    urgent_access(make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, saved, EXPECT_OKAY, 32'hFFFF_FFFF), data);
    host_guard = 1'b0;
  endtask

  // Script command: a slot state read [31:16] sent as the next descriptor is
  // accepted, so that it waits behind the prediction, and met after [39:32]
  // wait cycles by a host reset of [15:0] ps. PEAK_THRESHOLD is read in the
  // third cycle after the rise and once more, and both reads must return it.
  task automatic host_reset_in_read(logic [127:0] command);
    realtime       low;
    logic [15:0]   address;
    int            waits;
    int            cycles;
    logic [31:0]   value;
    logic [31:0]   data;
    logic          error;
    host_request_t read;
    host_request_t first;

    low = real'(command[15:0]) * 1ps;
    address = command[31:16];
    waits = int'(command[39:32]);
    while (sample_index < at_of(command)) begin
      @(posedge hclk);
    end
    host_guard = 1'b1;
    wait_host_quiet(400);
    urgent_access(make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, 32'h0, EXPECT_OKAY, 32'h0), value);
    wait_host_quiet(100);
    do begin
      @(posedge clk_sample);
    end while (!(desc_valid === 1'b1 && desc_ready === 1'b1));

    read = make_request(1'b0, address, SIZE_WORD, 32'h0, EXPECT_EITHER, 32'h0);
    urgent_requests.push_back(read);
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!(htrans === 2'b10 && hwrite === 1'b0 && haddr === address && hreadyout === 1'b1) && cycles < 100);
    repeat (waits) @(posedge hclk);
    if (hreadyout !== 1'b0) begin
      fail($sformatf("the read of 0x%04h ended within %0d cycles, so the host reset did not meet it", address, waits));
    end
    #(1ns);
    hresetn = 1'b0;
    first = make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, value, EXPECT_OKAY, 32'hFFFF_FFFF);
    urgent_requests.push_back(first);
    expected_host_first++;
    #(low);
    hresetn = 1'b1;
    $display("%0.1f ns: host reset of %0.1f ns met the read of 0x%04h after %0d wait cycles", $realtime, low / 1ns,
             address, waits);
    await_response(first, 400, data, error);
    if (data !== value) begin
      fail($sformatf("first read of PEAK_THRESHOLD after the host reset returned 0x%08h, not 0x%08h", data, value));
    end
    urgent_access(make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, value, EXPECT_OKAY, 32'hFFFF_FFFF), data);
    host_guard = 1'b0;
  endtask

  // idle intervals: nothing outstanding, no descriptor offered, the host bus
  // quiet, and both resets high, for long enough that every unit has finished
  localparam int IDLE_MARGIN = 128;
  localparam int IDLE_LEAST = 500;

  int   outstanding;
  int   quiet_cycles;
  int   idle_cycles;
  logic idle_armed;
  logic gate_check;

  // the gate checker is bound into the design, so only the bench that compiles it asks for this check
  initial begin
    gate_check = $test$plusargs("gate_check");
  end

  always @(posedge clk_sample) begin
    check_desc_ready();
    if (clear) begin
      outstanding = 0;
      idle_cycles = 0;
    end else if (rst_sample_n !== 1'b1) begin
      outstanding = 0;
    end else begin
      outstanding += int'(desc_valid === 1'b1 && desc_ready === 1'b1) - int'(meas_valid === 1'b1 && meas_ready === 1'b1);
    end
    if (rst_sample_n === 1'b1 && hresetn === 1'b1 && outstanding == 0 && desc_valid !== 1'b1 && meas_valid !== 1'b1
        && host_quiet()) begin
      quiet_cycles = quiet_cycles < IDLE_MARGIN ? quiet_cycles + 1 : IDLE_MARGIN;
    end else begin
      quiet_cycles = 0;
    end
    idle_armed <= quiet_cycles >= IDLE_MARGIN;
    if (tracker_idle) begin
      idle_cycles++;
    end
  end

  // Fewer than four descriptors without a delivered measurement leave the
  // queue room as well, so desc_ready must be high once CONTROL.ENABLE has
  // been written set and has had time to cross into the sample domain.
  localparam int ENABLE_SETTLE = 32;

  logic control_write_pending;
  logic enable_written;
  int   enable_age;
  int   ready_checks;
  int   ready_misses;

  // a tracker reset clears the configuration, a host reset keeps it
  always @(posedge hclk or negedge rst_sample_n) begin
    if (clear || rst_sample_n !== 1'b1) begin
      control_write_pending <= 1'b0;
      enable_written <= 1'b0;
    end else if (hresetn !== 1'b1) begin
      control_write_pending <= 1'b0;
    end else if (hreadyout === 1'b1) begin
      if (control_write_pending && hresp !== 1'b1) begin
        enable_written <= hwdata[0];
      end
      control_write_pending <= hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && haddr == CONTROL && hsize == 3'd2;
    end
  end

  // called at each sample clock edge ahead of the count's update
  task automatic check_desc_ready();
    if (rst_sample_n !== 1'b1 || hresetn !== 1'b1 || control_write_pending || !enable_written) begin
      enable_age = 0;
    end else if (enable_age < ENABLE_SETTLE) begin
      enable_age++;
    end else if (outstanding < 4) begin
      ready_checks++;
      if (desc_ready !== 1'b1) begin
        ready_misses++;
        if (ready_misses <= 10) begin
          fail($sformatf("desc_ready low with the tracker enabled and %0d descriptors without a measurement", outstanding));
        end
      end
    end
  endtask

  // a new descriptor or host request ends the interval at once, before the design sees it
  always @(idle_armed or desc_valid or request_valid or master_busy or rst_sample_n or hresetn) begin
    tracker_idle = idle_armed && desc_valid !== 1'b1 && request_valid !== 1'b1 && master_busy !== 1'b1
                   && rst_sample_n === 1'b1 && hresetn === 1'b1;
  end

  task automatic check_idle_gates();
    if (!gate_check) begin
      return;
    end
    if (gate_count == 0) begin
      fail("no clock gate found, so the idle check did not run");
    end
    if (idle_cycles < IDLE_LEAST) begin
      fail($sformatf("only %0d idle cycles checked at the clock gates, fewer than %0d", idle_cycles, IDLE_LEAST));
    end
    if (idle_gate_edges != 0) begin
      fail($sformatf("%0d gated clock edges while the tracker was idle", idle_gate_edges));
    end
  endtask

  // checks after the script
  task automatic check_counters();
    logic [31:0] value;
    if (count_clear_used) begin
      $display("note: the script clears the counters, so they are not compared with the measurements");
    end else begin
      for (int status = 0; status < 7; status++) begin
        check_read(MEASURED_COUNT + 16'(4 * status), SIZE_WORD, status_tally[status], 32'h0000_FFFF);
      end
    end
    check_read(OVERRUN_COUNT, SIZE_WORD, 32'h0, 32'h0000_FFFF);
    check_read(STATUS, SIZE_WORD, 32'h0000_0008, 32'h0000_0F7F);
    read_word(TIME, value);
    if (value[23:0] != 24'(since_reset) && value[23:0] != 24'(since_reset - 1)) begin
      fail($sformatf("TIME reads %0d after %0d samples since the tracker reset", value[23:0], since_reset));
    end
  endtask

  task automatic check_memory_lanes();
    logic [31:0] rejects;
    logic [31:0] ignored;

    // replica bank 3, free
    write_word(REPLICA_CONTROL, 32'h0000_0800);
    check_read(REPLICA_CONTROL, SIZE_WORD, 32'h0000_0000, 32'h0000_00C0);
    access(1'b1, 16'h4C01, SIZE_BYTE, 32'h0000_A500, EXPECT_OKAY, 32'h0, ignored);
    access(1'b1, 16'h4C02, SIZE_HALFWORD, 32'h5A3C_0000, EXPECT_OKAY, 32'h0, ignored);
    access(1'b1, 16'h4C00, SIZE_BYTE, 32'h0000_0069, EXPECT_OKAY, 32'h0, ignored);
    write_word(16'h4C04, 32'h1234_5678);
    check_read(16'h4C00, SIZE_WORD, 32'h5A3C_A569, 32'hFFFF_FFFF);
    check_read(16'h4C05, SIZE_BYTE, 32'h0000_5600, 32'h0000_FF00);
    check_read(16'h4C06, SIZE_HALFWORD, 32'h1234_0000, 32'hFFFF_0000);

    // ready bank rejects host writes
    read_word(BANK_REJECT_COUNT, rejects);
    write_word(REPLICA_CONTROL, 32'h0000_0008);
    check_read(REPLICA_CONTROL, SIZE_WORD, 32'h0000_0040, 32'h0000_00C0);
    write_word(16'h4C00, 32'hDEAD_BEEF);
    check_read(16'h4C00, SIZE_WORD, 32'h5A3C_A569, 32'hFFFF_FFFF);
    check_read(BANK_REJECT_COUNT, SIZE_WORD, rejects[15:0] == 16'hFFFF ? rejects : rejects + 1, 32'h0000_FFFF);
    write_word(REPLICA_CONTROL, 32'h0000_0800);
    check_read(REPLICA_CONTROL, SIZE_WORD, 32'h0000_0000, 32'h0000_00C0);

    // slot 255, word A
    write_word(16'h8FF0, 32'h1122_3344);
    write_word(16'h8FF4, 32'h5566_7788);
    access(1'b1, 16'h8FF2, SIZE_BYTE, 32'h00AB_0000, EXPECT_OKAY, 32'h0, ignored);
    access(1'b1, 16'h8FF6, SIZE_HALFWORD, 32'hCDEF_0000, EXPECT_OKAY, 32'h0, ignored);
    check_read(16'h8FF0, SIZE_WORD, 32'h11AB_3344, 32'hFFFF_FFFF);
    check_read(16'h8FF4, SIZE_WORD, 32'hCDEF_7788, 32'hFFFF_FFFF);
  endtask

  // workload figures
  logic        latency_read;
  logic [31:0] latency_max;

  task automatic check_latency();
    logic [31:0] last;
    logic        measured;
    measured = status_tally[0] != 0;
    read_word(LATENCY_MAX, latency_max);
    read_word(LATENCY_LAST, last);
    latency_read = 1'b1;
    if (latency_max[15:0] > 16'(LATENCY_LIMIT)) begin
      fail($sformatf("LATENCY_MAX is %0d cycles, above %0d", latency_max[15:0], LATENCY_LIMIT));
    end
    if (measured && (latency_max[15:0] == 16'h0 || last[15:0] == 16'h0 || last[15:0] > latency_max[15:0])) begin
      fail($sformatf("latency registers read last %0d and largest %0d after measured bursts", last[15:0], latency_max[15:0]));
    end
  endtask

  // a read caught by a short tracker reset ends with ERROR
  task automatic check_short_tracker_reset();
    host_request_t read;
    logic [31:0]   data;
    logic          error;
    int            cycles;

    ordinary_requests.push_back(make_request(1'b1, PEAK_THRESHOLD, SIZE_WORD, 32'h0BAD_F00D, EXPECT_EITHER, 32'h0));
    ordinary_requests.push_back(make_request(1'b1, UNLISTED, SIZE_WORD, 32'h0, EXPECT_EITHER, 32'h0));
    read = make_request(1'b0, DELAY_GAIN, SIZE_WORD, 32'h0, EXPECT_ERROR, 32'h0);
    ordinary_requests.push_back(read);
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!(htrans === 2'b10 && hwrite === 1'b0 && haddr === DELAY_GAIN && hreadyout === 1'b1) && cycles < 100);
    repeat (2) @(posedge hclk);
    if (hreadyout !== 1'b0) begin
      fail("the read ended before the short tracker reset, so the reset did not meet it");
    end
    #(1ns);
    rst_sample_n = 1'b0;
    #(50ns);
    rst_sample_n = 1'b1;
    await_response(read, 100, data, error);
    wait_host_quiet(100);
    repeat (20) @(posedge hclk);

    // configuration cleared, then known data
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0002, 32'h0000_0003);
    check_read(CONTROL, SIZE_WORD, 32'h0, 32'hFFFF_FFFF);
    check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h0, 32'hFFFF_FFFF);
    check_read(DELAY_GAIN, SIZE_WORD, 32'h0000_8000, 32'h0000_FFFF);
    check_read(RATE_GAIN, SIZE_WORD, 32'h0000_1000, 32'h0000_FFFF);
    check_read(MEASURED_COUNT, SIZE_WORD, 32'h0, 32'h0000_FFFF);
    check_read(REPLICA_CONTROL, SIZE_WORD, 32'h0, 32'h0000_00FF);
    check_read(TIME, SIZE_WORD, 32'h0, 32'h00FF_FFFF);
    ordinary_requests.push_back(make_request(1'b1, PEAK_THRESHOLD, SIZE_WORD, 32'h1357_9BDF, EXPECT_OKAY, 32'h0));
    ordinary_requests.push_back(make_request(1'b1, DELAY_PER_DOPPLER, SIZE_WORD, 32'h0000_2468, EXPECT_OKAY, 32'h0));
    check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h1357_9BDF, 32'hFFFF_FFFF);
    check_read(DELAY_PER_DOPPLER, SIZE_WORD, 32'h0000_2468, 32'h0000_FFFF);
    check_read(UNLISTED, SIZE_WORD, 32'h0, 32'hFFFF_FFFF);
    write_word(HOST_STATUS, 32'h0000_0002);
    await_queue_empty();
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0004, 32'h0000_0007);
  endtask

  // a tracker reset too short for the host side to see: its low time lies
  // between two hclk edges, so the host side clears the request queue only on
  // the tracker side's request, and no earlier request may be applied again
  task automatic pulse_tracker_reset();
    real half;
    real hclk_edge;
    real sample_edge;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      @(posedge hclk);
      hclk_edge = $realtime;
      half = period_ns / 2.0;
      sample_edge = half + period_ns * $ceil((hclk_edge - half) / period_ns);
      if (sample_edge <= hclk_edge + 0.01) begin
        sample_edge += period_ns;
      end
      // low from 0.5 ns after the hclk edge to 1 ns before the next clk_sample
      // edge; the synchronized reset then ends two clk_sample edges later,
      // before the next hclk edge
      if (sample_edge - hclk_edge >= 1.7 && sample_edge - hclk_edge <= 2.5) begin
        #(0.5ns);
        rst_sample_n = 1'b0;
        #((sample_edge - 1.0 - $realtime) * 1ns);
        rst_sample_n = 1'b1;
        return;
      end
    end
    fail("no clock phase found for a tracker reset between two hclk edges");
  endtask

  task automatic check_pulse_tracker_reset();
    logic [15:0] registers[6];
    registers = '{CONTROL, PEAK_THRESHOLD, DELAY_GAIN, DOPPLER_GAIN, RATE_GAIN, DELAY_PER_DOPPLER};

    // two rounds of posted writes, of two lengths, fill every queue entry with a configuration write
    for (int round = 0; round < 2; round++) begin
      for (int write = 0; write < 9 + round; write++) begin
        logic [15:0] address;
        address = registers[write % 6];
        ordinary_requests.push_back(make_request(1'b1, address, SIZE_WORD,
                                                 address == CONTROL ? 32'h0000_0001 : 32'h0000_1357 + 32'(16 * round + write),
                                                 EXPECT_OKAY, 32'h0));
      end
      wait_host_quiet(400);
      await_queue_empty();
      host_guard = 1'b1;
      pulse_tracker_reset();
      repeat (100) @(posedge hclk);
      host_guard = 1'b0;
      check_read(CONTROL, SIZE_WORD, 32'h0, 32'hFFFF_FFFF);
      check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h0, 32'hFFFF_FFFF);
      check_read(DELAY_GAIN, SIZE_WORD, 32'h0000_8000, 32'h0000_FFFF);
      check_read(DOPPLER_GAIN, SIZE_WORD, 32'h0000_8000, 32'h0000_FFFF);
      check_read(RATE_GAIN, SIZE_WORD, 32'h0000_1000, 32'h0000_FFFF);
      check_read(DELAY_PER_DOPPLER, SIZE_WORD, 32'h0, 32'h0000_FFFF);
      check_read(TIME, SIZE_WORD, 32'h0, 32'h00FF_FFFF);
      write_word(PEAK_THRESHOLD, 32'h2468_ACE0);
      check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h2468_ACE0, 32'hFFFF_FFFF);
    end
  endtask

  // a read abandoned by a host reset leaves no stale data
  task automatic check_host_reset_in_read();
    host_request_t read;
    int            cycles;

    write_word(PEAK_THRESHOLD, 32'h0A5A_5001);
    check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h0A5A_5001, 32'hFFFF_FFFF);
    ordinary_requests.push_back(make_request(1'b1, UNLISTED, SIZE_WORD, 32'h0, EXPECT_EITHER, 32'h0));
    ordinary_requests.push_back(make_request(1'b1, UNLISTED, SIZE_WORD, 32'h0, EXPECT_EITHER, 32'h0));
    read = make_request(1'b0, PEAK_THRESHOLD, SIZE_WORD, 32'h0, EXPECT_EITHER, 32'h0);
    ordinary_requests.push_back(read);
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!(htrans === 2'b10 && hwrite === 1'b0 && haddr === PEAK_THRESHOLD && hreadyout === 1'b1) && cycles < 100);
    repeat (2) @(posedge hclk);
    if (hreadyout !== 1'b0) begin
      fail("the read ended before the host reset, so the reset did not meet it");
    end
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    release_host_with_access(UNLISTED, 32'h0);
    wait_host_quiet(400);
    check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h0A5A_5001, 32'hFFFF_FFFF);
    write_word(PEAK_THRESHOLD, 32'h0000_5A5A);
    check_read(PEAK_THRESHOLD, SIZE_WORD, 32'h0000_5A5A, 32'hFFFF_FFFF);
    write_word(DELAY_PER_DOPPLER, 32'h0000_1357);
    check_read(DELAY_PER_DOPPLER, SIZE_WORD, 32'h0000_1357, 32'h0000_FFFF);
    check_read(ID, SIZE_WORD, ID_VALUE, 32'hFFFF_FFFF);
    await_queue_empty();
    check_read(HOST_STATUS, SIZE_WORD, 32'h0000_0004, 32'h0000_0005);
  endtask

  // case end
  task automatic run_end();
    int cycles;
    wait (started);
    while (!(stream_done && descriptors_done && stalls_done && host_script_done && tracker_resets_done && host_resets_done)) begin
      @(posedge clk_sample);
    end
    cycles = 0;
    while (received < expected_count && cycles < DRAIN_CYCLES) begin
      @(posedge clk_sample);
      cycles++;
    end
    if (received < expected_count) begin
      fail($sformatf("%0d of %0d measurements received", received, expected_count));
    end
    wait_host_quiet(20000);

    check_counters();
    check_memory_lanes();
    if (test == "workload") begin
      check_latency();
    end
    if (test == "reset_tracker") begin
      check_short_tracker_reset();
      check_pulse_tracker_reset();
    end
    if (test == "reset_host") begin
      check_host_reset_in_read();
    end
    wait_host_quiet(400);
    repeat (QUIET_CYCLES) @(posedge clk_sample);
    case_over = 1'b1;
  endtask

  // watchdog of each case
  task automatic watchdog();
    real limit_ns;
    limit_ns = 4.0 * period_ns * real'(sample_count + DRAIN_CYCLES + QUIET_CYCLES) + 30.0 * HCLK_PERIOD_NS * real'(host_commands + 200);
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        break;
      end
      if (opcode_of(script[line]) inside {OP_MEAS_STALL, OP_RESET_TRACKER}) begin
        limit_ns += period_ns * real'(script[line][31:0]);
      end
      if (opcode_of(script[line]) === OP_RESET_HOST) begin
        limit_ns += HCLK_PERIOD_NS * real'(script[line][31:0]);
      end
      if (opcode_of(script[line]) inside {OP_RESET_HOST_EARLY, OP_RESET_HOST_IN_READ}) begin
        limit_ns += HCLK_PERIOD_NS * 1000.0;
      end
    end
    #(limit_ns * 1ns);
    fail($sformatf("watchdog after %0.0f ns: %0d of %0d samples, descriptors done %b, stalls done %b, host done %b, %0d of %0d measurements",
                   limit_ns, sample_index, sample_count, descriptors_done, stalls_done, host_script_done, received, expected_count));
    case_over = 1'b1;
  endtask

  // cases named in +test, separated by commas, each after a full restart
  initial begin
    string list;
    string cases[$];
    string failed[$];
    int    from;
    int    total;

    loaded = 1'b0;
    started = 1'b0;
    clear = 1'b0;
    list = "";
    void'($value$plusargs("test=%s", list));
    from = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        cases.push_back(index > from ? list.substr(from, index - 1) : "");
        from = index + 1;
      end
    end

    // a falling edge, so that asynchronous resets act at once
    rst_sample_n = 1'b1;
    hresetn = 1'b1;
    #(1ns);
    if (list == "") begin
      clear_state();
      fail("no +test=NAME given");
      finish_case(total);
      $display("BENCH FAIL");
      $finish(0);
    end
    foreach (cases[index]) begin
      run_case(cases[index]);
      finish_case(total);
      if (cases.size() > 1) begin
        $display("case %0s: %0s", cases[index], total == 0 ? "PASS" : "FAIL");
      end
      if (total != 0) begin
        failed.push_back(cases[index]);
      end
      loaded = 1'b0;
      started = 1'b0;
    end
    check_test_mode_reset(total);
    if (total != 0) begin
      failed.push_back("test-mode reset");
    end
    if (cases.size() > 1) begin
      $display("%0d of %0d cases pass%0s", cases.size() - failed.size(), cases.size(), failed.size() == 0 ? "" : ", failed:");
      foreach (failed[index]) begin
        $display("  %0s", failed[index]);
      end
    end
    if (failed.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // With test_mode set the tracker reset comes straight from its pin, so the
  // ports must show it at once and the tracker must leave it on the first
  // edge after the pin rises, not two edges later through the synchronizer.
  // The host side is held in reset, so that no access runs with its clock
  // gates open.
  task automatic check_test_mode_reset(output int misses);
    failures = 0;
    hresetn = 1'b0;
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (2) @(negedge clk_sample);
    test_mode = 1'b1;
    repeat (3) @(negedge clk_sample);
    if (s_axis_tready !== 1'b0 || desc_ready !== 1'b0 || meas_valid !== 1'b0) begin
      fail($sformatf("test mode with rst_sample_n low: s_axis_tready %b, desc_ready %b, meas_valid %b", s_axis_tready,
                     desc_ready, meas_valid));
    end
    rst_sample_n = 1'b1;
    @(negedge clk_sample);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("test mode: s_axis_tready %b one edge after rst_sample_n rose", s_axis_tready));
    end
    rst_sample_n = 1'b0;
    @(negedge clk_sample);
    test_mode = 1'b0;
    repeat (2) @(negedge clk_sample);
    misses = failures;
    $display("test-mode reset: %0s", misses == 0 ? "PASS" : "FAIL");
  endtask

  // testbench state back to its power-on values
  task automatic clear_state();
    failures = 0;
    sample_count = 0;
    host_commands = 0;
    count_clear_used = 1'b0;
    case_over = 1'b0;
    master_start_edge = 2;
    ordinary_requests.delete();
    urgent_requests.delete();
    request_urgent = 1'b0;
    request = '0;
    host_guard = 1'b0;
    next_tag = 1;
    expected_tracker_first = 0;
    expected_host_first = 0;
    latency_read = 1'b0;
    latency_max = '0;
    idle_gate_edges = 0;
    ready_checks = 0;
    ready_misses = 0;

    // clocked state, in the checkers too, clears on two edges of each clock
    clear = 1'b1;
    repeat (2) @(posedge hclk);
    @(posedge clk_sample);
    clear = 1'b0;
  endtask

  // The resets are asserted and the case's files loaded while the checkers
  // clear. The design's memories keep their contents through a reset, so a
  // case must not rely on what an earlier one left there.
  task automatic run_case(string name);
    test = name;
    case_name = name;
    rst_sample_n = 1'b0;
    hresetn = 1'b0;
    clear_state();
    load();
    if (!loaded) begin
      return;
    end
    fork
      start_case();
      run_host_script();
      run_tracker_resets();
      run_host_resets();
      run_end();
      watchdog();
    join_none
    wait (case_over);
    disable fork;
  endtask

  task automatic finish_case(output int total);
    if (loaded) begin
      check_idle_gates();
      if (expected_tracker_first != tracker_first_accesses) begin
        fail($sformatf("%0d accesses completed OKAY in the first cycle after a tracker reset, %0d placed", tracker_first_accesses, expected_tracker_first));
      end
      if (expected_host_first != host_first_accesses) begin
        fail($sformatf("%0d accesses completed OKAY in the first cycle after a host reset, %0d placed", host_first_accesses, expected_host_first));
      end
      if (reset_wait_checks == 0) begin
        fail("no access met the tracker reset");
      end
    end
    $display("desc_ready checked with room on %0d cycles", ready_checks);
    total = failures + measurement_failures + port_failures + master_failures + monitor_failures;
    $display("run %0s: %0d samples, %0d descriptors, %0d of %0d measurements, %0d host transfers (%0d abandoned), %0d checked in a tracker reset, %0d and %0d first-cycle accesses after tracker and host resets, %0d idle cycles at %0d clock gates, %0d failures",
             test, sample_index, descriptors_accepted, received, expected_count, master_transfers, master_abandoned, reset_wait_checks,
             tracker_first_accesses, host_first_accesses, idle_cycles, gate_count, total);
    // the figures come from the real-time stream, not from one with late samples
    if (test == "workload" && !$test$plusargs("jitter")) begin
      $display("FIGURE msps %0.2f", last_accept_ps > first_accept_ps ? real'(sample_index - 1) * 1.0e6 / real'(last_accept_ps - first_accept_ps) : 0.0);
      $display("FIGURE lost_bursts %0d", lost_bursts);
      if (latency_read) begin
        $display("FIGURE latency_cycles %0d", latency_max[15:0]);
      end
    end
  endtask

endmodule
