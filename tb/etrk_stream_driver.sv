module etrk_stream_driver
  import etrk_tb_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        clear,
  input  logic        start,
  input  int          sample_count,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  output int          sample_index,
  output int          since_reset,
  output logic        done,
  output longint      first_accept_ps,
  output longint      last_accept_ps
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] samples [0:SAMPLE_CAPACITY-1];
  logic        running;
  int          countdown;
  int          jitter;

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    sample_index = 0;
    since_reset = 0;
    done = 1'b0;
    first_accept_ps = 0;
    last_accept_ps = 0;
    running = 1'b0;
    countdown = 0;
    if (!$value$plusargs("jitter=%d", jitter)) begin
      jitter = 0;
    end
  end

  always @(posedge start) begin
    $readmemh(path_of(case_name, "samples.hex"), samples);
  end

  // with +jitter, some samples come one to three clocks late, as the stream may
  function automatic int gap_of(int index);
    if (jitter == 0) begin
      return 0;
    end
    return (index % 5 == 2) ? 1 : (index % 11 == 7) ? 3 : (index % 7 == 3) ? 2 : 0;
  endfunction

  // one sample every four clocks, paused only by the tracker reset
  always @(posedge clk_sample) begin
    int next_index;

    if (clear) begin
      s_axis_tvalid <= 1'b0;
      sample_index <= 0;
      since_reset <= 0;
      done <= 1'b0;
      first_accept_ps <= 0;
      last_accept_ps <= 0;
      running = 1'b0;
      countdown = 0;
    end else begin
      next_index = sample_index;
      if (rst_sample_n !== 1'b1) begin
        since_reset <= 0;
      end
      if (s_axis_tvalid) begin
        if (s_axis_tready === 1'b1 && rst_sample_n === 1'b1) begin
          next_index = sample_index + 1;
          since_reset <= since_reset + 1;
          if (sample_index == 0) begin
            first_accept_ps <= longint'($realtime * 1000.0);
          end
          last_accept_ps <= longint'($realtime * 1000.0);
        end else begin
          running = 1'b0;
        end
      end
      sample_index <= next_index;

      if (!running && start && rst_sample_n === 1'b1 && s_axis_tready === 1'b1) begin
        running = 1'b1;
        countdown = 0;
      end
      if (running && countdown == 0 && next_index < sample_count) begin
        s_axis_tdata <= samples[next_index];
        s_axis_tvalid <= 1'b1;
        countdown = 3 + gap_of(next_index);
      end else begin
        s_axis_tvalid <= 1'b0;
        if (countdown > 0) begin
          countdown--;
        end
      end
      done <= next_index >= sample_count;
    end
  end

endmodule
