module etrk_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  etrk_tb bench ();

  // the activity file covers the run from its start, and the run may end early
  initial begin
    string file;
    real   end_ns;
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("end_ns=%f", end_ns)) begin
      #(end_ns * 1ns);
      $display("activity recorded up to %0.1f ns", end_ns);
      $finish;
    end
  end

endmodule
