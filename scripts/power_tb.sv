module etrk_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  etrk_tb bench ();

  // the simulator records the activity, and the run may end early
  initial begin
    real end_ns;
    if ($value$plusargs("end_ns=%f", end_ns)) begin
      #(end_ns * 1ns);
      $display("activity recorded up to %0.1f ns", end_ns);
      $finish;
    end
  end

endmodule
