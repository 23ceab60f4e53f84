module etrk_timeline_tb;

  timeunit 1ns;
  timeprecision 1ps;

  etrk_tb bench ();

  logic [2:0] state;
  logic [2:0] last_state;
  logic [8:0] gates;
  logic [8:0] last_gates;
  logic       any_sample;
  realtime    first_sample_ns;
  realtime    last_sample_ns;

  initial begin
    last_state = 3'bxxx;
    last_gates = 'x;
    any_sample = 1'b0;
  end

  // sequencer state and gate enables at every change, with the time and the sample count
  always @(posedge bench.clk_sample) begin
    state = {bench.dut.u_sequencer.status_window_open, bench.dut.u_sequencer.status_extending,
             bench.dut.u_sequencer.status_predicting};
    gates = {bench.dut.u_sequencer.gate_ingest, bench.dut.u_sequencer.gate_lanes, bench.dut.u_sequencer.gate_lag_sum,
             bench.dut.u_sequencer.gate_peak, bench.dut.u_sequencer.gate_extend, bench.dut.u_sequencer.gate_predictor};
    if (bench.rst_sample_n === 1'b1 && (state !== last_state || gates !== last_gates)) begin
      $display("timeline %0.3f %0d %b %b %b %b", $realtime, bench.sample_index, state[2], state[1], state[0], gates);
    end
    last_state = state;
    last_gates = gates;
    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (!any_sample) begin
        first_sample_ns = $realtime;
      end
      any_sample = 1'b1;
      last_sample_ns = $realtime;
    end
  end

  final begin
    $display("samples %0.3f %0.3f", first_sample_ns, last_sample_ns);
  end

endmodule
