module etrk_port_checker (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        clear,
  input  logic        s_axis_tready,
  input  logic        desc_ready,
  input  logic        meas_valid,
  output int          failures,
  output int          reset_edges
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 40;

  // the tracker leaves reset two edges after the pin rises
  localparam int RELEASE_EDGES = 2;

  int high_edges;
  int low_edges;

  initial begin
    failures = 0;
    reset_edges = 0;
    high_edges = 0;
    low_edges = 0;
  end

  // a reset pulse between two clock edges still resets the tracker
  always @(negedge rst_sample_n) begin
    high_edges = 0;
  end

  always @(posedge clk_sample) begin
    if (clear) begin
      failures = 0;
      reset_edges = 0;
      high_edges = 0;
      low_edges = 0;
    end else if (rst_sample_n === 1'b1) begin
      high_edges = high_edges < 100 ? high_edges + 1 : 100;
      low_edges = 0;
    end else begin
      high_edges = 0;
      low_edges = low_edges < 100 ? low_edges + 1 : 100;
    end

    // nothing is accepted or offered while the tracker is in reset
    // a reset that starts with the simulation acts at the first clock edge
    if (high_edges <= RELEASE_EDGES && (high_edges > 0 || low_edges > 1)) begin
      reset_edges++;
      if (s_axis_tready !== 1'b0 || desc_ready !== 1'b0 || meas_valid !== 1'b0) begin
        failures++;
        if (failures <= PRINT_LIMIT) begin
          $display("%0.1f ns: ERROR: tracker in reset but s_axis_tready %b desc_ready %b meas_valid %b", $realtime, s_axis_tready, desc_ready, meas_valid);
        end
      end
    end

    // the stream is real time
    if (high_edges > RELEASE_EDGES + 1 && s_axis_tready !== 1'b1) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $display("%0.1f ns: ERROR: s_axis_tready low with the tracker out of reset", $realtime);
      end
    end
  end

endmodule
