module etrk_corr_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [1:0]  sample_epoch,

  input  logic [7:0]  tap_symbol_in,
  input  logic        tap_first_in,
  input  logic        tap_last_in,
  input  logic [1:0]  tap_epoch_in,
  input  logic [7:0]  ahead_symbol_in,
  input  logic        ahead_first_in,
  input  logic        ahead_last_in,
  input  logic [1:0]  ahead_epoch_in,
  output logic [7:0]  tap_symbol_out,
  output logic        tap_first_out,
  output logic        tap_last_out,
  output logic [1:0]  tap_epoch_out,
  output logic [7:0]  ahead_symbol_out,
  output logic        ahead_first_out,
  output logic        ahead_last_out,
  output logic [1:0]  ahead_epoch_out,

  input  logic        chain_valid_in,
  input  logic [6:0]  chain_lag_in,
  input  logic [23:0] chain_i_in,
  input  logic [23:0] chain_q_in,
  input  logic [1:0]  chain_epoch_in,
  output logic        chain_valid_out,
  output logic [6:0]  chain_lag_out,
  output logic [23:0] chain_i_out,
  output logic [23:0] chain_q_out,
  output logic [1:0]  chain_epoch_out
);

  // phase within the sample period
  logic       phase1;
  logic       phase2;
  logic       phase3;
  logic       active;
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase3 <= 1'b0;
    end else begin
      phase1 <= sample_valid;
      phase2 <= phase1;
      phase3 <= phase2;
    end
  end

  assign active = sample_valid | phase1 | phase2 | phase3;
  assign phase = {phase2 | phase3, phase1 | phase3};

  // replica taps
  logic [3:0][7:0] tap_symbol;
  logic [3:0]      tap_first;
  logic [3:0]      tap_last;
  logic [3:0][1:0] tap_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_first <= '0;
      tap_last <= '0;
    end else if (phase3) begin
      tap_first <= {tap_first[2:0], tap_first_in};
      tap_last <= {tap_last[2:0], tap_last_in};
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      tap_symbol <= {tap_symbol[2:0], tap_symbol_in};
      tap_epoch <= {tap_epoch[2:0], tap_epoch_in};
    end
  end

  assign tap_symbol_out = tap_symbol[3];
  assign tap_first_out = tap_first[3];
  assign tap_last_out = tap_last[3];
  assign tap_epoch_out = tap_epoch[3];

  // last tap as it will stand next clock
  assign ahead_symbol_out = phase3 ? tap_symbol[2] : tap_symbol[3];
  assign ahead_first_out = phase3 ? tap_first[2] : tap_first[3];
  assign ahead_last_out = phase3 ? tap_last[2] : tap_last[3];
  assign ahead_epoch_out = phase3 ? tap_epoch[2] : tap_epoch[3];

  // symbol of the next clock's lag
  // the taps shift at the end of the sample period, so lag 4k+p reads the tap
  // one behind its own (the previous lane's last tap for p = 0). the symbol is
  // chosen a clock early to keep the choice out of the product's path.
  logic [7:0] symbol;
  logic       symbol_first;
  logic       symbol_last;
  logic [1:0] symbol_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_first <= 1'b0;
      symbol_last <= 1'b0;
    end else if (sample_valid) begin
      symbol_first <= tap_first[0];
      symbol_last <= tap_last[0];
    end else if (phase1) begin
      symbol_first <= tap_first[1];
      symbol_last <= tap_last[1];
    end else if (phase2) begin
      symbol_first <= tap_first[2];
      symbol_last <= tap_last[2];
    end else begin
      symbol_first <= ahead_first_in;
      symbol_last <= ahead_last_in;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      symbol <= tap_symbol[0];
      symbol_epoch <= tap_epoch[0];
    end else if (phase1) begin
      symbol <= tap_symbol[1];
      symbol_epoch <= tap_epoch[1];
    end else if (phase2) begin
      symbol <= tap_symbol[2];
      symbol_epoch <= tap_epoch[2];
    end else begin
      symbol <= ahead_symbol_in;
      symbol_epoch <= ahead_epoch_in;
    end
  end

  // product with the conjugate replica
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic signed [3:0]  r_i;
  logic signed [3:0]  r_q;
  logic signed [16:0] product_i_next;
  logic signed [16:0] product_q_next;

  // local copy of the broadcast sample and of the symbol, since the group's
  // broadcast register drives every lane of the group across the band
  logic        local_valid;
  logic [1:0]  local_phase;
  logic        local_first;
  logic        local_last;
  logic [11:0] local_i;
  logic [11:0] local_q;
  logic [1:0]  local_sample_epoch;
  logic [7:0]  local_symbol;
  logic [1:0]  local_symbol_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      local_phase <= '0;
      local_first <= 1'b0;
      local_last <= 1'b0;
    end else begin
      local_valid <= active;
      local_phase <= phase;
      local_first <= symbol_first;
      local_last <= symbol_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      local_i <= sample_i;
      local_q <= sample_q;
      local_sample_epoch <= sample_epoch;
    end
    if (active) begin
      local_symbol <= symbol;
      local_symbol_epoch <= symbol_epoch;
    end
  end

  assign z_i = local_i;
  assign z_q = local_q;
  assign r_i = local_symbol[3:0];
  assign r_q = local_symbol[7:4];

  // the four partial products and their sums take a clock each
  logic signed [15:0] part_ii;
  logic signed [15:0] part_qq;
  logic signed [15:0] part_qi;
  logic signed [15:0] part_iq;
  logic               part_valid;
  logic [1:0]         part_phase;
  logic               part_first;
  logic               part_last;
  logic               part_cut;
  logic [1:0]         part_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_phase <= '0;
      part_first <= 1'b0;
      part_last <= 1'b0;
    end else begin
      part_valid <= local_valid;
      part_phase <= local_phase;
      part_first <= local_first;
      part_last <= local_last;
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid) begin
      part_ii <= z_i * r_i;
      part_qq <= z_q * r_q;
      part_qi <= z_q * r_i;
      part_iq <= z_i * r_q;
      part_cut <= local_symbol_epoch != local_sample_epoch;
      part_epoch <= local_symbol_epoch;
    end
  end

  assign product_i_next = 17'(part_ii) + 17'(part_qq);
  assign product_q_next = 17'(part_qi) - 17'(part_iq);

  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic               add_valid;
  logic [1:0]         add_phase;
  logic               add_first;
  logic               add_last;
  logic               add_cut;
  logic [1:0]         add_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_phase <= '0;
      add_first <= 1'b0;
      add_last <= 1'b0;
    end else begin
      add_valid <= part_valid;
      add_phase <= part_phase;
      add_first <= part_first;
      add_last <= part_last;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_i <= product_i_next;
      product_q <= product_q_next;
      add_cut <= part_cut;
      add_epoch <= part_epoch;
    end
  end

  // accumulate
  // the four lags rotate through one adder: ring[3] is the lag of this phase
  // and its new sum enters ring[0]. the add and the clear are all that this
  // one-cycle loop holds.
  logic [3:0][23:0] ring_i;
  logic [3:0][23:0] ring_q;
  logic [3:0]       ring_cut;
  logic [23:0]      base_i;
  logic [23:0]      base_q;
  logic [23:0]      sum_i;
  logic [23:0]      sum_q;
  logic             cut;

  assign base_i = add_first ? 24'd0 : ring_i[3];
  assign base_q = add_first ? 24'd0 : ring_q[3];
  assign sum_i = base_i + 24'(product_i);
  assign sum_q = base_q + 24'(product_q);
  assign cut = add_first ? add_cut : ring_cut[3];

  always_ff @(posedge clk) begin
    if (add_valid) begin
      ring_i <= {ring_i[2:0], sum_i};
      ring_q <= {ring_q[2:0], sum_q};
      ring_cut <= {ring_cut[2:0], cut};
    end
  end

  // finished lag waits for the end of the period
  logic       add_end;
  logic       finish;
  logic       held;
  logic [1:0] held_phase;
  logic [1:0] held_epoch;

  assign add_end = add_valid & (add_phase == 2'd3);
  assign finish = add_valid & add_last & ~cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (add_end) begin
      held <= 1'b0;
    end else if (finish) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish & ~add_end) begin
      held_phase <= add_phase;
      held_epoch <= add_epoch;
    end
  end

  // result onto the chain
  logic        insert;
  logic [1:0]  result_phase;
  logic [23:0] result_i;
  logic [23:0] result_q;
  logic [1:0]  result_epoch;

  assign insert = add_end & (finish | held);
  assign result_phase = finish ? 2'd3 : held_phase;
  assign result_epoch = finish ? add_epoch : held_epoch;

  always_comb begin
    case (result_phase)
      2'd0: begin
        result_i = ring_i[2];
        result_q = ring_q[2];
      end
      2'd1: begin
        result_i = ring_i[1];
        result_q = ring_q[1];
      end
      2'd2: begin
        result_i = ring_i[0];
        result_q = ring_q[0];
      end
      default: begin
        result_i = sum_i;
        result_q = sum_q;
      end
    endcase
  end

  // one finished lag a period, and never on top of a passing result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_out <= 1'b0;
    end else begin
      chain_valid_out <= insert | chain_valid_in;
      assert (!(finish & held));
      assert (!(insert & chain_valid_in));
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      chain_lag_out <= 7'(4 * INDEX) | 7'(result_phase);
      chain_i_out <= result_i;
      chain_q_out <= result_q;
      chain_epoch_out <= result_epoch;
    end else if (chain_valid_in) begin
      chain_lag_out <= chain_lag_in;
      chain_i_out <= chain_i_in;
      chain_q_out <= chain_q_in;
      chain_epoch_out <= chain_epoch_in;
    end
  end

endmodule
