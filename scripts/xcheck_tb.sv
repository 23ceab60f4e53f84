module etrk_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  etrk_tb bench ();

  logic sample_reset_seen;
  logic host_reset_seen;
  int   sample_edges;
  int   host_edges;
  int   unknowns;
  int   unknown_edges [string];

  initial begin
    sample_reset_seen = 1'b0;
    host_reset_seen = 1'b0;
    sample_edges = 0;
    host_edges = 0;
    unknowns = 0;
  end

  // both resets have acted once each pin has been seen low
  always @(negedge bench.rst_sample_n) begin
    sample_reset_seen = 1'b1;
  end

  always @(negedge bench.hresetn) begin
    host_reset_seen = 1'b1;
  end

  function automatic logic armed();
    return sample_reset_seen && host_reset_seen;
  endfunction

  task automatic unknown(string port, string clock, logic [15:0] value);
    unknowns++;
    if (!unknown_edges.exists(port)) begin
      unknown_edges[port] = 0;
    end
    unknown_edges[port]++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("%0.1f ns: %0s is %b at a %0s edge", $realtime, port, value, clock);
    end
  endtask

  // tracker outputs; scan_out carries chain ends, whose value in functional
  // mode is not defined
  always @(posedge bench.clk_sample) begin
    if (armed()) begin
      sample_edges++;
      if ($isunknown(bench.s_axis_tready)) begin
        unknown("s_axis_tready", "clk_sample", 16'(bench.s_axis_tready));
      end
      if ($isunknown(bench.desc_ready)) begin
        unknown("desc_ready", "clk_sample", 16'(bench.desc_ready));
      end
      if ($isunknown(bench.meas_valid)) begin
        unknown("meas_valid", "clk_sample", 16'(bench.meas_valid));
      end
    end
  end

  // host outputs
  always @(posedge bench.hclk) begin
    if (armed()) begin
      host_edges++;
      if ($isunknown(bench.hreadyout)) begin
        unknown("hreadyout", "hclk", 16'(bench.hreadyout));
      end
      if ($isunknown(bench.hresp)) begin
        unknown("hresp", "hclk", 16'(bench.hresp));
      end
    end
  end

  final begin
    $display("xcheck: %0d clk_sample and %0d hclk edges checked, %0d unknown control outputs", sample_edges, host_edges, unknowns);
    foreach (unknown_edges[port]) begin
      $display("xcheck: %0s unknown at %0d edges", port, unknown_edges[port]);
    end
    if (unknowns == 0 && sample_edges > 0 && host_edges > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
  end

endmodule
