module atan2_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [23:0] in_i = '0;
  logic [23:0] in_q = '0;
  logic        done;
  logic [15:0] angle;

  etrk_atan2 dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .in_i  (in_i),
    .in_q  (in_q),
    .done  (done),
    .angle (angle)
  );

  always #5 clk = ~clk;

  logic [63:0] vectors [$];
  int          next = 0;
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          latest = 0;
  logic [63:0] expected [$];
  int          issued [$];

  // check done and angle as they were before this edge, then drive the next start
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (done) begin
      if (expected.size() == 0) begin
        $display("FAIL done without a start");
        failed = failed + 1;
      end else begin
        logic [63:0] vector;
        int          latency;
        vector = expected.pop_front();
        latency = cycle - 1 - issued.pop_front();
        if (latency > latest) begin
          latest = latency;
        end
        if (angle !== vector[15:0] || latency > 14) begin
          if (failed < 10) begin
            $display("FAIL i=%h q=%h angle=%h expected=%h latency=%0d",
                     vector[63:40], vector[39:16], angle, vector[15:0], latency);
          end
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
      end
    end

    // one start a cycle, with a gap now and then
    if (!rst_n || next == vectors.size() || (next % 97 == 96 && cycle % 4 != 0)) begin
      start <= 1'b0;
      in_i <= 'x;
      in_q <= 'x;
    end else begin
      start <= 1'b1;
      in_i <= vectors[next][63:40];
      in_q <= vectors[next][39:16];
      expected.push_back(vectors[next]);
      issued.push_back(cycle);
      next = next + 1;
    end
  end

  initial begin
    string       path;
    int          file;
    logic [23:0] vector_i;
    logic [23:0] vector_q;
    logic [15:0] vector_angle;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", vector_i, vector_q, vector_angle) == 3) begin
      vectors.push_back({vector_i, vector_q, vector_angle});
    end
    $fclose(file);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (next == vectors.size());
    repeat (20) @(posedge clk);

    $display("largest latency %0d cycles", latest);
    $display("atan2: %0d passed, %0d failed", passed, failed + expected.size());
    if (failed != 0 || expected.size() != 0 || passed == 0) begin
      $fatal(1, "atan2 unit test failed");
    end
    $finish;
  end

endmodule
