module peak_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        combined_valid = 1'b0;
  logic [6:0]  combined_lag = '0;
  logic [31:0] combined_magnitude = '0;
  logic [23:0] combined_i = '0;
  logic [23:0] combined_q = '0;
  logic [1:0]  combined_epoch = '0;
  logic        combined_last = 1'b0;
  logic [31:0] peak_threshold = '0;
  logic        peak_done;
  logic        peak_below;
  logic [1:0]  peak_epoch;
  logic [6:0]  peak_lag;
  logic [31:0] peak_magnitude;
  logic [8:0]  peak_delta;
  logic [15:0] peak_phase;
  logic        busy;

  etrk_peak dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .combined_valid     (combined_valid),
    .combined_lag       (combined_lag),
    .combined_magnitude (combined_magnitude),
    .combined_i         (combined_i),
    .combined_q         (combined_q),
    .combined_epoch     (combined_epoch),
    .combined_last      (combined_last),
    .peak_threshold     (peak_threshold),
    .peak_done          (peak_done),
    .peak_below         (peak_below),
    .peak_epoch         (peak_epoch),
    .peak_lag           (peak_lag),
    .peak_magnitude     (peak_magnitude),
    .peak_delta         (peak_delta),
    .peak_phase         (peak_phase),
    .busy               (busy)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int ties = 0;
  int latest = 0;

  function automatic void fail(string message);
    if (failed < 10) begin
      $display("FAIL %s", message);
    end
    failed++;
  endfunction

  initial begin
    string       path;
    int          file;
    int          burst;
    int          latency;
    int          maxima;
    logic [6:0]  first;
    logic [6:0]  count;
    logic [31:0] threshold;
    logic [1:0]  epoch;
    logic [6:0]  expected_lag;
    logic [31:0] expected_magnitude;
    logic [8:0]  expected_delta;
    logic [15:0] expected_phase;
    logic        expected_below;
    logic [31:0] magnitude;
    logic [23:0] part_i;
    logic [23:0] part_q;
    logic [6:0]  held_lag;
    logic [31:0] held_magnitude;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    burst = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || peak_done !== 1'b0) begin
      fail("busy or done after reset");
    end

    // one burst's results in lag order, three to six clocks apart as the lag-sum unit sends them
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h", first, count, threshold, epoch, expected_lag,
                   expected_magnitude, expected_delta, expected_phase, expected_below) == 9) begin
      peak_threshold = threshold;
      maxima = 0;
      for (int index = 0; index < count; index++) begin
        if ($fscanf(file, "%h %h %h", magnitude, part_i, part_q) != 3) begin
          $fatal(1, "burst %0d is cut short", burst);
        end
        if (magnitude == expected_magnitude) begin
          maxima++;
        end
        combined_valid = 1'b1;
        combined_lag = first + 7'(index);
        combined_magnitude = magnitude;
        combined_i = part_i;
        combined_q = part_q;
        combined_epoch = epoch;
        combined_last = index == count - 1;
        @(negedge clk);
        combined_valid = 1'b0;
        combined_lag = 'x;
        combined_magnitude = 'x;
        combined_i = 'x;
        combined_q = 'x;
        combined_epoch = 'x;
        combined_last = 1'b0;
        repeat ($urandom_range(5, 2)) begin
          if (busy !== 1'b1 || peak_done !== 1'b0) begin
            fail($sformatf("burst %0d: busy %b done %b during its search", burst, busy, peak_done));
          end
          @(negedge clk);
        end
      end
      if (maxima > 1) begin
        ties++;
      end

      // the previous burst's results hold until this one's are done
      held_lag = peak_lag;
      held_magnitude = peak_magnitude;
      latency = 0;
      while (!peak_done && latency < 40) begin
        if (burst > 0 && (peak_lag !== held_lag || peak_magnitude !== held_magnitude)) begin
          fail($sformatf("burst %0d: results changed before done", burst));
        end
        @(negedge clk);
        latency++;
      end
      if (latency > latest) begin
        latest = latency;
      end

      if (!peak_done) begin
        fail($sformatf("burst %0d: no done", burst));
      end else if (peak_lag !== expected_lag || peak_magnitude !== expected_magnitude
                   || peak_below !== expected_below || peak_epoch !== epoch
                   || (!expected_below && (peak_delta !== expected_delta || peak_phase !== expected_phase))) begin
        fail($sformatf({"burst %0d first lag %0d, %0d equal maxima: lag %0d magnitude %h below %b epoch %0d delta %h phase %h, ",
                        "expected lag %0d magnitude %h below %b epoch %0d delta %h phase %h"},
                       burst, first, maxima, peak_lag, peak_magnitude, peak_below, peak_epoch, peak_delta, peak_phase,
                       expected_lag, expected_magnitude, expected_below, epoch, expected_delta, expected_phase));
      end else begin
        passed++;
      end

      // done is a single pulse, and the unit is idle after it
      @(negedge clk);
      if (peak_done !== 1'b0 || busy !== 1'b0) begin
        fail($sformatf("burst %0d: done %b busy %b after done", burst, peak_done, busy));
      end
      repeat ($urandom_range(3, 0)) @(negedge clk);
      burst++;
    end
    $fclose(file);

    $display("largest latency %0d cycles after the last result", latest);
    $display("%0d bursts with equal maxima", ties);
    $display("peak: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "peak unit test failed");
    end
    $finish;
  end

endmodule
