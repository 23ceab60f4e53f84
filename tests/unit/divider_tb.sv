module divider_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [39:0] numerator = '0;
  logic [39:0] denominator = '0;
  logic        done;
  logic [8:0]  quotient;

  etrk_divider dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (done),
    .quotient    (quotient)
  );

  always #5 clk = ~clk;

  initial begin
    string       path;
    int          file;
    int          passed;
    int          failed;
    int          latency;
    int          latest;
    logic [39:0] vector_numerator;
    logic [39:0] vector_denominator;
    logic [8:0]  vector_quotient;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    passed = 0;
    failed = 0;
    latest = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // drive and sample at the falling edge, so latency counts cycles from the start cycle
    while ($fscanf(file, "%h %h %h", vector_numerator, vector_denominator, vector_quotient) == 3) begin
      start = 1'b1;
      numerator = vector_numerator;
      denominator = vector_denominator;
      @(negedge clk);
      start = 1'b0;
      numerator = 'x;
      denominator = 'x;
      latency = 1;
      while (!done && latency < 20) begin
        @(negedge clk);
        latency++;
      end
      if (latency > latest) begin
        latest = latency;
      end
      if (!done || quotient !== vector_quotient || latency > 12) begin
        if (failed < 10) begin
          $display("FAIL numerator=%h denominator=%h quotient=%h expected=%h latency=%0d",
                   vector_numerator, vector_denominator, quotient, vector_quotient, latency);
        end
        failed++;
      end else begin
        passed++;
      end
      @(negedge clk);
    end
    $fclose(file);

    $display("largest latency %0d cycles", latest);
    $display("divider: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "divider unit test failed");
    end
    $finish;
  end

endmodule
