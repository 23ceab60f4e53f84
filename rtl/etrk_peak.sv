module etrk_peak #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        combined_valid,
  input  logic [6:0]  combined_lag,
  input  logic [31:0] combined_magnitude,
  input  logic [23:0] combined_i,
  input  logic [23:0] combined_q,
  input  logic [1:0]  combined_epoch,
  input  logic        combined_last,

  input  logic [31:0] peak_threshold,

  output logic        peak_done,
  output logic        peak_below,
  output logic [1:0]  peak_epoch,
  output logic [6:0]  peak_lag,
  output logic [31:0] peak_magnitude,
  output logic [8:0]  peak_delta,
  output logic [15:0] peak_phase,

  output logic        busy
);

  // running maximum, lowest lag on a tie
  logic        searching;
  logic        new_best;
  logic [31:0] best;
  logic [6:0]  best_lag;
  logic [23:0] best_i;
  logic [23:0] best_q;
  logic [1:0]  best_epoch;
  logic [31:0] previous;

  assign new_best = combined_valid & (~searching | (combined_magnitude > best));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (combined_valid) begin
      searching <= ~combined_last;
    end
  end

  always_ff @(posedge clk) begin
    if (combined_valid) begin
      previous <= combined_magnitude;
    end
    if (new_best) begin
      best <= combined_magnitude;
      best_lag <= combined_lag;
      best_i <= combined_i;
      best_q <= combined_q;
      best_epoch <= combined_epoch;
    end
  end

  // neighbours of the maximum
  // results of a burst come in lag order without gaps, so the result before a
  // new maximum is its left neighbour and the one after it its right one.
  logic        left_ok;
  logic [31:0] left;
  logic        right_wanted;
  logic        right_ok;
  logic [31:0] right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_ok <= 1'b0;
      right_wanted <= 1'b0;
      right_ok <= 1'b0;
    end else if (new_best) begin
      left_ok <= searching;
      right_wanted <= 1'b1;
      right_ok <= 1'b0;
    end else if (combined_valid & right_wanted) begin
      right_wanted <= 1'b0;
      right_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_best) begin
      left <= previous;
    end
    if (combined_valid & right_wanted) begin
      right <= combined_magnitude;
    end
  end

  // twice the peak less its left neighbour, ready before the right one arrives
  logic [33:0] partial;

  always_ff @(posedge clk) begin
    partial <= {1'b0, best, 1'b0} - {2'b00, left};
  end

  // interpolation terms
  logic        finishing;
  logic        starting;
  logic [39:0] numerator;
  logic [39:0] denominator;
  logic        below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      starting <= 1'b0;
    end else begin
      finishing <= combined_valid & combined_last;
      starting <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (left_ok & right_ok) begin
        numerator <= 40'({1'b0, right}) - 40'({1'b0, left});
        denominator <= {5'd0, partial - {2'b00, right}, 1'b0};
      end else begin
        numerator <= '0;
        denominator <= '0;
      end
      below <= best < peak_threshold;
    end
  end

  // fraction and phase in parallel
  logic        divider_done;
  logic [8:0]  quotient;
  logic        atan2_done;
  logic [15:0] angle;

  etrk_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (starting),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divider_done),
    .quotient    (quotient)
  );

  etrk_atan2 u_atan2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (starting),
    .in_i   (best_i),
    .in_q   (best_q),
    .done   (atan2_done),
    .angle  (angle)
  );

  logic        computing;
  logic        delta_ready;
  logic        phase_ready;
  logic [8:0]  delta_held;
  logic [15:0] phase_held;
  logic        complete;

  assign complete = computing & (delta_ready | divider_done) & (phase_ready | atan2_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      delta_ready <= 1'b0;
      phase_ready <= 1'b0;
    end else if (starting) begin
      computing <= 1'b1;
      delta_ready <= 1'b0;
      phase_ready <= 1'b0;
    end else if (complete) begin
      computing <= 1'b0;
    end else begin
      delta_ready <= delta_ready | divider_done;
      phase_ready <= phase_ready | atan2_done;
    end
  end

  always_ff @(posedge clk) begin
    if (divider_done) begin
      delta_held <= quotient;
    end
    if (atan2_done) begin
      phase_held <= angle;
    end
  end

  // outputs, held until the next search ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
      peak_below <= 1'b0;
      peak_epoch <= '0;
      peak_lag <= '0;
      peak_magnitude <= '0;
      peak_delta <= '0;
      peak_phase <= '0;
    end else begin
      peak_done <= complete;
      if (complete) begin
        peak_below <= below;
        peak_epoch <= best_epoch;
        peak_lag <= best_lag;
        peak_magnitude <= best;
        peak_delta <= divider_done ? quotient : delta_held;
        peak_phase <= atan2_done ? angle : phase_held;
      end
    end
  end

  assign busy = searching | finishing | starting | computing | peak_done;

endmodule
