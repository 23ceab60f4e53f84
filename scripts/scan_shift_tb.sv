module etrk_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;
  localparam int CAPACITY = 4096;
  localparam real PERIOD_NS = 40.0;
  localparam real HCLK_PHASE_NS = 7.0;

  logic        clk_sample;
  logic        hclk;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        s_axis_tready;
  logic        desc_ready;
  logic [95:0] meas_data;
  logic        meas_valid;

  logic [31:0] lengths [0:CHAINS-1];
  logic        sent     [0:CHAINS-1][0:CAPACITY-1];
  logic        received [0:CHAINS-1][0:CAPACITY-1];
  logic [15:0] pattern  [0:CHAINS-1];
  int          cycles;
  int          sample_edges;
  int          host_edges;

  etrk dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .desc_data     (64'h0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .meas_data     (meas_data),
    .meas_valid    (meas_valid),
    .meas_ready    (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (16'h0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hburst        (3'b000),
    .hprot         (4'h0),
    .hmastlock     (1'b0),
    .hready        (1'b1),
    .hwdata        (32'h0),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks
  initial begin
    clk_sample = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_sample = ~clk_sample;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // one pattern generator a chain, each with its own seed
  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // before edge n the input holds bit n, and the output shows what the last flop took at edge n - 1
  task automatic shift_bit(int chain, int index);
    received[chain][index] = scan_out[chain];
    sent[chain][index] = pattern[chain][0];
    scan_in[chain] = pattern[chain][0];
    pattern[chain] = step(pattern[chain]);
  endtask

  always @(negedge clk_sample) begin
    if (sample_edges < cycles) begin
      for (int chain = 1; chain < CHAINS; chain++) begin
        shift_bit(chain, sample_edges);
      end
      sample_edges++;
    end
  end

  always @(negedge hclk) begin
    if (host_edges < cycles) begin
      shift_bit(0, host_edges);
      host_edges++;
    end
  end

  // the delay at which the output repeats the input over the whole run, or 0
  function automatic int observed_delay(int chain);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      logic match;
      match = 1'b1;
      for (int index = delay; index < cycles; index++) begin
        if (received[chain][index] !== sent[chain][index - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    string lengths_file;
    int    longest;
    int    failures;

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    sample_edges = 0;
    host_edges = 0;
    cycles = 0;
    failures = 0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // an unread or empty row would read as a chain of length 0, which never repeats and so passes
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $fatal(1, "no length for chain %0d in %s", chain, lengths_file);
      end
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
      if (int'(lengths[chain]) > longest) begin
        longest = int'(lengths[chain]);
      end
    end
    if (longest + MARGIN > CAPACITY) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d bits", longest, CAPACITY - MARGIN);
    end
    cycles = longest + MARGIN;

    wait (sample_edges == cycles && host_edges == cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = observed_delay(chain);
      if (delay == int'(lengths[chain])) begin
        $display("chain %2d length %4d shifts through after %4d PASS", chain, lengths[chain], delay);
      end else if (delay != 0) begin
        $display("chain %2d length %4d shifts through after %4d FAIL", chain, lengths[chain], delay);
        failures++;
      end else begin
        $display("chain %2d length %4d never repeats its input FAIL", chain, lengths[chain]);
        failures++;
      end
    end
    $display("%0d cycles shifted, %0d of %0d chains failed", cycles, failures, CHAINS);
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
