module etrk_sequencer #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  input  logic        enable,

  output logic        predict_request,
  output logic [7:0]  predict_slot,
  output logic [23:0] predict_start,
  output logic [15:0] predict_carrier,
  output logic [2:0]  predict_entry,
  input  logic        predict_done,
  input  logic [23:0] predict_window,
  input  logic [47:0] predict_frequency,
  input  logic [23:0] predict_rate,

  input  logic [23:0] time_next,
  input  logic        sample_seen,
  input  logic [23:0] sample_time,
  output logic        nco_open,
  output logic [47:0] nco_freq,
  output logic [23:0] nco_rate,
  output logic [1:0]  nco_epoch,

  output logic        replica_valid,
  output logic [7:0]  replica_symbol,
  output logic        replica_first,
  output logic        replica_last,
  output logic [1:0]  replica_epoch,

  output logic        claim,
  output logic [1:0]  claim_bank,
  input  logic        claim_granted,
  output logic        release_bank,
  output logic [1:0]  release_index,
  output logic        feed_read,
  output logic [1:0]  feed_bank,
  output logic [9:0]  feed_address,
  input  logic [7:0]  feed_data,

  output logic        context_load,
  output logic [1:0]  context_epoch,
  output logic [3:0]  context_number,
  output logic        context_start,
  output logic [6:0]  context_cut_lags,

  input  logic        peak_done,
  input  logic        peak_below,
  input  logic [1:0]  peak_epoch,
  input  logic [6:0]  peak_lag,
  input  logic [31:0] peak_magnitude,
  input  logic [8:0]  peak_delta,
  input  logic [15:0] peak_phase,

  output logic        extend_start,
  output logic [23:0] extend_start_time,
  output logic [3:0]  extend_length_code,
  output logic [1:0]  extend_bank,
  output logic [15:0] extend_phase,
  output logic        extend_early_blank,
  input  logic        extend_done,
  input  logic [8:0]  extend_fraction,
  input  logic [21:0] extend_residual,
  input  logic [15:0] extend_quality,

  output logic        update_request,
  output logic [7:0]  update_slot,
  output logic [23:0] update_start,
  output logic [15:0] update_carrier,
  output logic [2:0]  update_entry,
  output logic        update_below,
  output logic        update_last,
  output logic [6:0]  update_lag,
  output logic [15:0] update_prompt,
  output logic [8:0]  update_delta,
  output logic [8:0]  update_fraction,
  output logic [21:0] update_residual,
  output logic [15:0] update_quality,
  input  logic        update_done,
  input  logic [23:0] update_delay,
  input  logic [23:0] update_doppler,
  input  logic [15:0] update_rate,
  input  logic        update_written,

  output logic        measurement_push,
  output logic [95:0] measurement_data,
  input  logic        measurement_delivered,

  output logic        event_valid,
  output logic [2:0]  event_status,
  output logic        latency_valid,
  output logic [15:0] latency_cycles,

  input  logic        predictor_busy,
  input  logic        lag_sum_busy,
  input  logic        peak_busy,
  input  logic        extend_busy,
  output logic        gate_ingest,
  output logic [3:0]  gate_lanes,
  output logic        gate_lag_sum,
  output logic        gate_peak,
  output logic        gate_extend,
  output logic        gate_predictor,

  output logic        status_window_open,
  output logic        status_extending,
  output logic        status_predicting,
  output logic        status_idle,
  output logic [2:0]  status_queued,
  output logic [3:0]  status_outstanding
);

  import etrk_pkg::*;

  localparam int LAGS = 4 * N_LANES;
  localparam int CONTEXTS = 256 / N_LANES;
  localparam logic [23:0] LAST_LAG = 24'(LAGS - 1);
  localparam logic [23:0] END_TO_SWITCH = 24'(LAGS + 15);
  localparam logic [23:0] LANES_FLUSH = 24'(LAGS + 4);

  // burst table, one entry per accepted descriptor until its measurement is pushed
  logic [7:0]  entry_slot [8];
  logic [23:0] entry_start [8];
  logic [15:0] entry_carrier [8];
  logic [3:0]  entry_length [8];
  logic [1:0]  entry_preamble [8];
  logic [1:0]  entry_bank [8];
  logic [3:0]  entry_context [8];
  logic        entry_first [8];
  logic        entry_last [8];
  logic [2:0]  entry_status [8];
  logic [7:0]  entry_dropped;
  logic [7:0]  entry_active;

  // prediction results, held from prediction until the window opens or the burst is dropped
  logic [23:0] window_time [8];
  logic [39:0] window_freq [8];
  logic [21:0] window_rate [8];
  logic [1:0]  window_epoch [8];
  logic [7:0]  window_claimed;

  // pointers into the burst table, in burst order
  logic [3:0] alloc_pointer;
  logic [3:0] predict_pointer;
  logic [3:0] start_pointer;
  logic [3:0] open_pointer;
  logic [3:0] push_pointer;

  // descriptor intake
  logic        accept;
  logic        incoming_valid;
  logic [63:0] incoming;
  logic [3:0]  outstanding;
  logic [2:0]  queued;
  logic        incoming_format_bad;
  logic        incoming_context_bad;
  logic [2:0]  incoming_entry;

  assign accept = desc_valid & desc_ready;
  assign incoming_entry = alloc_pointer[2:0];
  assign incoming_format_bad = (incoming[47:46] != 2'd0) | ((incoming[35:32] == 4'd0) & incoming[37]);
  assign incoming_context_bad = 32'(incoming[43:40]) >= CONTEXTS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= accept;
    end
  end

  logic clk_incoming;

  etrk_clock_gate u_gate_incoming (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .clk_gated   (clk_incoming)
  );

  always_ff @(posedge clk_incoming or negedge rst_n) begin
    if (!rst_n) begin
      incoming <= '0;
    end else begin
      incoming <= desc_data;
    end
  end

  // prediction stage
  logic        predict_pending;
  logic        predict_skip;
  logic        predict_hazard;
  logic        predict_begin;
  logic        predict_finish;
  logic        predict_late;
  logic [23:0] predict_lead;
  logic        predictor_ready;
  logic        update_begin;
  logic [7:0]  hazard_match;

  assign predict_entry = predict_pointer[2:0];
  assign predict_pending = predict_pointer != alloc_pointer;
  assign predict_skip = predict_pending & entry_dropped[predict_entry];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hazard_match[i] = entry_active[i] & (entry_slot[i] == entry_slot[predict_entry]);
    end
  end

  assign predict_hazard = |hazard_match;
  assign predict_begin = predict_pending & ~entry_dropped[predict_entry] & ~predict_hazard
                       & predictor_ready & ~predict_request & ~update_request & ~update_begin;
  assign predict_finish = predict_request & predict_done;
  assign predict_lead = time_next - predict_window;
  assign predict_late = ~predict_lead[23];

  assign predict_slot = entry_slot[predict_entry];
  assign predict_start = entry_start[predict_entry];
  assign predict_carrier = entry_carrier[predict_entry];

  // window start stage
  logic [2:0]  start_entry;
  logic        start_pending;
  logic [23:0] start_window;
  logic [23:0] start_lead;
  logic [23:0] start_overlap;
  logic        start_armed;
  logic        claiming;
  logic        start_skip;
  logic        start_cut;
  logic        start_missed;
  logic        start_claim;
  logic        started;
  logic [23:0] feed_end;
  logic        feed_end_valid;
  logic [2:0]  feed_entry;
  logic        feed_restore;
  logic [23:0] feed_end_current;
  logic        feed_end_current_valid;
  logic [1:0]  epoch_next;
  logic [3:0]  epoch_claimed;
  logic [3:0]  epoch_used;
  logic [6:0]  start_preamble_last;

  assign start_entry = start_pointer[2:0];
  assign start_pending = (start_pointer != predict_pointer) & ~claiming;
  assign start_window = window_time[start_entry];
  assign start_lead = time_next - start_window;
  assign start_overlap = start_window - feed_end_current;
  assign start_preamble_last = {entry_preamble[start_entry], 5'h1f};
  assign start_skip = start_pending & entry_dropped[start_entry];
  assign start_cut = start_pending & ~entry_dropped[start_entry] & ~start_lead[23] & feed_end_current_valid
                   & (start_overlap[23] | (start_overlap == 24'd0));
  assign start_missed = start_pending & ~entry_dropped[start_entry] & ~start_cut & ~start_armed & ~start_lead[23];
  assign start_claim = start_pending & ~entry_dropped[start_entry] & ~start_cut & start_armed
                     & (start_lead == 24'd0);
  assign started = claiming & claim_granted;

  assign claim = claiming;
  assign claim_bank = entry_bank[start_entry];

  // window opening stage
  logic [2:0]  open_entry;
  logic        open_pending;
  logic [23:0] open_window;
  logic [23:0] open_offset;
  logic [23:0] owner_margin;
  logic        owner_valid;
  logic [1:0]  owner_epoch;
  logic [23:0] owner_last;
  logic [23:0] owner_end;
  logic [23:0] owner_switch;
  logic [23:0] owner_refined;
  logic        owner_refined_valid;
  logic        owner_switched;
  logic [3:0]  owner_length;
  logic [23:0] switch_lead;
  logic        open_reached;
  logic        open_clear;
  logic        open_inside;
  logic        open_skip;
  logic        open_now;
  logic        open_no_bank;
  logic        open_cut;
  logic [23:0] ahead_offset;
  logic [23:0] ahead_margin;
  logic        ahead_reached;
  logic        ahead_clear;
  logic        ahead_inside;
  logic        ahead_decide;
  logic        ahead_bank;
  logic        ahead_cut;
  logic        owner_switching;
  logic        opening;
  logic [6:0]  opening_cut;
  logic        cutting;
  logic        cutting_claimed;
  logic        banking;
  logic        drop_bank_now;
  logic        drop_cut_now;
  logic [2:0]  dropping_entry;
  logic        open_passing;
  logic [2:0]  second_entry;
  logic        second_pending;
  logic [23:0] second_offset;
  logic        second_inside;
  logic        second_decide;
  logic        second_skip;
  logic        second_bank;
  logic        second_cut;
  logic        second_passing;
  logic        second_banking;
  logic        second_cutting;
  logic [2:0]  second_dropping_entry;
  logic [6:0]  open_preamble_last;
  logic [10:0] open_length;
  logic [3:0]  open_context;
  logic [15:0] context_valid;
  logic [15:0] context_clear;

  assign open_entry = open_pointer[2:0];
  assign open_pending = (open_pointer != start_pointer) & ~opening;
  assign open_window = window_time[open_entry];
  assign open_offset = sample_time - open_window;
  assign owner_margin = owner_last - sample_time;
  assign open_reached = ~open_offset[23];
  assign open_clear = ~owner_valid | owner_margin[23];
  assign open_inside = open_offset < 24'(LAGS);
  assign open_skip = open_pending & entry_dropped[open_entry];
  assign open_now = open_pending & ~entry_dropped[open_entry] & sample_seen & open_reached & open_clear & open_inside;
  assign open_no_bank = ~window_claimed[open_entry];
  assign open_cut = open_pending & ~entry_dropped[open_entry] & sample_seen & open_reached & ~open_now
                  & (open_offset >= LAST_LAG);

  // drops on the next sample
  // a burst dropped on a sample is taken out before that sample arrives, so
  // that a burst behind it can still open on the same sample; an opening
  // must come in the cycle after its sample is seen. the owner's end does not
  // move before then, except where the refined end takes over this cycle
  assign ahead_offset = time_next - open_window;
  assign ahead_margin = owner_last - time_next;
  assign ahead_reached = ~ahead_offset[23];
  assign ahead_clear = ~owner_valid | ahead_margin[23];
  assign ahead_inside = ahead_offset < 24'(LAGS);
  assign ahead_decide = open_pending & ~entry_dropped[open_entry] & ~open_now & ~open_cut & ~owner_switching
                      & ahead_reached;
  assign ahead_bank = ahead_decide & ahead_clear & ahead_inside & open_no_bank;
  assign ahead_cut = ahead_decide & ~(ahead_clear & ahead_inside) & (ahead_offset >= LAST_LAG);

  // the pointer passes a drop at once, so that the next entry is looked at in
  // the next cycle; the drop itself is written a cycle later
  assign drop_bank_now = (open_now & open_no_bank) | ahead_bank;
  assign drop_cut_now = open_cut | ahead_cut;
  assign open_passing = open_skip | drop_bank_now | drop_cut_now;

  // second decision of the cycle
  // behind a skip or a drop the next entry is also passed in the same cycle
  // when it is a skip or a drop without a claim, so that all the drops of
  // one sample are decided at that sample ahead of the opening behind them.
  // four cycles a sample leave three after the owner's refined end takes
  // over, enough for the six entries that can lie between the owner and the
  // burst that opens. an opening, and the cut of a claim with its release
  // and feed end, stay with the first decision
  assign second_entry = open_entry + 3'd1;
  assign second_pending = open_passing & ((open_pointer + 4'd1) != start_pointer);
  assign second_offset = time_next - window_time[second_entry];
  assign second_inside = second_offset < 24'(LAGS);
  assign second_skip = second_pending & entry_dropped[second_entry];
  assign second_decide = second_pending & ~entry_dropped[second_entry] & ~window_claimed[second_entry]
                       & ~owner_switching & ~second_offset[23];
  assign second_bank = second_decide & ahead_clear & second_inside;
  assign second_cut = second_decide & ~(ahead_clear & second_inside) & (second_offset >= LAST_LAG);
  assign second_passing = second_skip | second_bank | second_cut;
  assign open_preamble_last = {entry_preamble[open_entry], 5'h1f};
  assign open_length = {entry_length[open_entry] + 5'd1, 6'd0};
  assign open_context = entry_context[open_entry];
  assign switch_lead = time_next - owner_switch;
  assign owner_switching = owner_valid & owner_refined_valid & ~owner_switched & ~switch_lead[23];

  // nco and lag-sum context at the opening
  // the settings of the entry next to open are taken into registers, so that
  // the ingest and the lag-sum unit get them straight from flops in the
  // opening cycle; the entry does not change before that cycle ends, and the
  // context bit is read before the opening sets it, with a clear still being
  // written taken as done. they are clocked the cycle after any write that
  // can move them, and once after reset, so they hold the same values as if
  // taken every clock
  logic [39:0] opening_freq;
  logic [21:0] opening_rate;
  logic [1:0]  opening_epoch;
  logic [3:0]  opening_context;
  logic        opening_start;
  logic        settings_change;
  logic        clk_settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_change <= 1'b1;
    end else begin
      settings_change <= incoming_valid | predict_finish | claiming | start_cut | start_missed
                       | open_skip | opening | drop_bank_now | drop_cut_now;
    end
  end

  etrk_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (settings_change),
    .test_enable (test_mode),
    .clk_gated   (clk_settings)
  );

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      opening_freq <= '0;
      opening_rate <= '0;
      opening_epoch <= '0;
      opening_context <= '0;
      opening_start <= 1'b0;
    end else begin
      opening_freq <= window_freq[open_entry];
      opening_rate <= window_rate[open_entry];
      opening_epoch <= window_epoch[open_entry];
      opening_context <= open_context;
      opening_start <= entry_first[open_entry] | ~context_valid[open_context] | context_clear[open_context];
    end
  end

  assign nco_open = opening;
  assign nco_freq = {{2{opening_freq[39]}}, opening_freq, 6'd0};
  assign nco_rate = {{2{opening_rate[21]}}, opening_rate};
  assign nco_epoch = opening_epoch;
  assign context_load = opening;
  assign context_epoch = opening_epoch;
  assign context_number = opening_context;
  assign context_start = opening_start;
  assign context_cut_lags = opening_cut;

  // records of the last two opened bursts, written in turn
  logic [2:0]  record_index [2];
  logic [23:0] record_window [2];
  logic [6:0]  record_cut [2];
  logic        record_last;
  logic        record_next;
  logic [1:0]  record_active;
  logic [1:0]  record_collecting;
  logic        peak_record;

  assign record_next = ~record_last;

  // a peak result whose epoch is not the owner's belongs to the burst opened
  // before the owner, which held that epoch when the owner claimed
  assign peak_record = (peak_epoch == owner_epoch) ? record_last : record_next;

  // peak results
  logic        peak_taken;
  logic [2:0]  peak_index;
  logic        peak_slot;
  logic        peak_is_below;
  logic [23:0] peak_s0;
  logic [6:0]  peak_lag_taken;
  logic [8:0]  peak_delta_taken;
  logic [15:0] peak_phase_taken;
  logic [15:0] peak_quality;
  logic        peak_of_owner;
  logic        peak_first_lag;
  logic [15:0] peak_quality_next;

  assign peak_quality_next = (peak_magnitude[31:26] != 6'd0) ? 16'hffff : peak_magnitude[25:10];

  // two-entry queue between the peak search and the extension
  logic [1:0]  held_count;
  logic        held_read;
  logic        held_write;
  logic [2:0]  held_index [2];
  logic        held_slot [2];
  logic        held_below [2];
  logic [23:0] held_s0 [2];
  logic [6:0]  held_lag [2];
  logic [8:0]  held_delta [2];
  logic [15:0] held_phase [2];
  logic [15:0] held_quality [2];
  logic        held_first_lag [2];
  logic        held_head;
  logic        held_tail;

  // extension stage
  logic        extension_valid;
  logic [2:0]  extension_index;
  logic        extension_slot;
  logic        extension_below;
  logic [23:0] extension_s0;
  logic [6:0]  extension_lag;
  logic [8:0]  extension_delta;
  logic [15:0] extension_phase;
  logic [15:0] extension_quality;
  logic        extension_first_lag;
  logic        extension_started;
  logic        extension_finished;
  logic [8:0]  extension_fraction;
  logic [21:0] extension_residual;
  logic        extension_begin;
  logic        extension_handoff;
  logic        extend_ready;
  logic        update_pending;

  assign held_read = ~extension_valid & (held_count != 2'd0);
  assign extension_begin = extension_valid & ~extension_below & ~extension_started & extend_ready & ~extend_busy;
  assign extension_handoff = extension_valid & extension_finished & ~update_pending;

  assign extend_start_time = extension_s0;
  assign extend_length_code = entry_length[extension_index];
  assign extend_bank = entry_bank[extension_index];
  assign extend_phase = extension_phase;

  // the early sample of a peak on the first uncut lag precedes the opening
  assign extend_early_blank = extension_first_lag;

  // update stage
  logic [2:0]  update_index;
  logic        result_valid;
  logic [2:0]  result_status;
  logic        result_updated;
  logic [23:0] result_delay;
  logic [23:0] result_doppler;
  logic [15:0] result_rate;
  logic [15:0] result_quality;
  logic        update_finish;

  assign update_begin = update_pending & ~update_request & ~predict_request & predictor_ready & ~result_valid;
  assign update_finish = update_request & update_done;
  assign update_slot = entry_slot[update_index];
  assign update_start = entry_start[update_index];
  assign update_carrier = entry_carrier[update_index];
  assign update_entry = update_index;
  assign update_last = entry_last[update_index];

  // measurement push, strictly in burst order
  logic [2:0] push_entry;
  logic       push_pending;
  logic       push_dropped;

  assign push_entry = push_pointer[2:0];
  assign push_pending = push_pointer != open_pointer;
  assign push_dropped = entry_dropped[push_entry];
  assign measurement_push = push_pending & (push_dropped | result_valid);
  assign event_valid = measurement_push;
  assign event_status = push_dropped ? entry_status[push_entry] : result_status;

  always_comb begin
    measurement_data = '0;
    measurement_data[7:0] = entry_slot[push_entry];
    measurement_data[10:8] = event_status;
    if (!push_dropped) begin
      measurement_data[11] = result_updated;
      measurement_data[39:16] = result_delay;
      measurement_data[63:40] = result_doppler;
      measurement_data[79:64] = result_rate;
      measurement_data[95:80] = result_quality;
    end
  end

  // drop decisions of this cycle
  logic       drop_late;
  logic       drop_start_cut;
  logic       drop_open;
  logic [2:0] drop_open_status;

  assign drop_late = predict_finish & predict_late;
  assign drop_start_cut = start_cut;
  assign drop_open = cutting | banking;
  assign drop_open_status = banking ? STATUS_DROP_BANK : STATUS_DROP_CUT;

  // descriptor fields, each entry clocked only when a descriptor is written into it
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        clk_entry;
    logic [61:0] stored;

    etrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming_valid & (incoming_entry == 3'(index))),
      .test_enable (test_mode),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {incoming[63:48], incoming[45:0]};
      end
    end

    assign entry_carrier[index] = stored[61:46];
    assign entry_last[index] = stored[45];
    assign entry_first[index] = stored[44];
    assign entry_context[index] = stored[43:40];
    assign entry_bank[index] = stored[39:38];
    assign entry_preamble[index] = stored[37:36];
    assign entry_length[index] = stored[35:32];
    assign entry_start[index] = stored[31:8];
    assign entry_slot[index] = stored[7:0];
  end

  // burst table and context bits, clocked while any stage has an entry in
  // flight or a window opens; every write below falls in those cycles
  logic table_enable;
  logic clk_table;

  assign table_enable = incoming_valid | predict_request | (start_pointer != predict_pointer)
                      | open_skip | second_skip | opening | cutting | banking | second_cutting | second_banking
                      | update_request;

  etrk_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_table)
  );

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_status[i] <= '0;
      end
      entry_dropped <= '0;
      entry_active <= '0;
    end else begin
      if (incoming_valid) begin
        entry_dropped[incoming_entry] <= incoming_format_bad | incoming_context_bad;
        entry_status[incoming_entry] <= incoming_format_bad ? STATUS_DROP_FORMAT : STATUS_DROP_CONTEXT;
      end

      if (predict_finish) begin
        entry_active[predict_entry] <= ~predict_late;
      end

      if (drop_late) begin
        entry_dropped[predict_entry] <= 1'b1;
        entry_status[predict_entry] <= STATUS_DROP_LATE;
      end

      if (drop_start_cut) begin
        entry_dropped[start_entry] <= 1'b1;
        entry_status[start_entry] <= STATUS_DROP_CUT;
        entry_active[start_entry] <= 1'b0;
      end

      // a burst that missed its start broke the window order, so it is reported late
      if (start_missed) begin
        entry_dropped[start_entry] <= 1'b1;
        entry_status[start_entry] <= STATUS_DROP_LATE;
        entry_active[start_entry] <= 1'b0;
      end

      if (drop_open) begin
        entry_dropped[dropping_entry] <= 1'b1;
        entry_status[dropping_entry] <= drop_open_status;
        entry_active[dropping_entry] <= 1'b0;
      end

      if (second_banking | second_cutting) begin
        entry_dropped[second_dropping_entry] <= 1'b1;
        entry_status[second_dropping_entry] <= second_banking ? STATUS_DROP_BANK : STATUS_DROP_CUT;
        entry_active[second_dropping_entry] <= 1'b0;
      end

      if (update_finish) begin
        entry_active[update_index] <= 1'b0;
      end
    end
  end

  // lag-sum context valid bits
  // a dropped first burst clears its context when the opening stage passes
  // it, so that the clear keeps its place in descriptor order: an earlier
  // burst of the context that opens later still finds its own group's sums
  always_comb begin
    context_clear = '0;
    if (open_skip & entry_first[open_entry]) begin
      context_clear[open_context] = 1'b1;
    end
    if (drop_open & entry_first[dropping_entry]) begin
      context_clear[entry_context[dropping_entry]] = 1'b1;
    end
    if (second_skip & entry_first[second_entry]) begin
      context_clear[entry_context[second_entry]] = 1'b1;
    end
    if ((second_banking | second_cutting) & entry_first[second_dropping_entry]) begin
      context_clear[entry_context[second_dropping_entry]] = 1'b1;
    end
  end

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (i >= CONTEXTS) begin
          context_valid[i] <= 1'b0;
        end else if (opening && open_context == 4'(i)) begin
          context_valid[i] <= 1'b1;
        end else if (context_clear[i]) begin
          context_valid[i] <= 1'b0;
        end
      end
    end
  end

  // pointers and counts
  // desc_ready comes from a register, formed from the counts as they will
  // stand after this clock, since the scheduler sits across the die. Both
  // outcomes of the handshake are formed ahead, and desc_valid only selects
  // between them, because its input budget leaves little of the period.
  logic [3:0] outstanding_next;
  logic [2:0] queued_next;
  logic [3:0] outstanding_if_accepted;
  logic [3:0] outstanding_if_not;
  logic [2:0] queued_if_accepted;
  logic [2:0] queued_if_not;
  logic       queue_leaving;
  logic       ready_if_accepted;
  logic       ready_if_not;

  assign queue_leaving = predict_skip | predict_finish;
  assign outstanding_if_accepted = measurement_delivered ? outstanding : outstanding + 4'd1;
  assign outstanding_if_not = measurement_delivered ? outstanding - 4'd1 : outstanding;
  assign queued_if_accepted = queue_leaving ? queued : queued + 3'd1;
  assign queued_if_not = queue_leaving ? queued - 3'd1 : queued;
  assign ready_if_accepted = enable & (queued_if_accepted != 3'd4) & (outstanding_if_accepted != 4'd8);
  assign ready_if_not = enable & (queued_if_not != 3'd4) & (outstanding_if_not != 4'd8);
  assign outstanding_next = accept ? outstanding_if_accepted : outstanding_if_not;
  assign queued_next = accept ? queued_if_accepted : queued_if_not;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= accept ? ready_if_accepted : ready_if_not;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      predict_pointer <= '0;
      start_pointer <= '0;
      open_pointer <= '0;
      push_pointer <= '0;
      outstanding <= '0;
      queued <= '0;
    end else begin
      if (incoming_valid) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (predict_skip | predict_finish) begin
        predict_pointer <= predict_pointer + 4'd1;
      end
      if (start_skip | start_cut | start_missed | claiming) begin
        start_pointer <= start_pointer + 4'd1;
      end
      if (open_passing | opening) begin
        open_pointer <= open_pointer + {2'd0, second_passing, ~second_passing};
      end
      if (measurement_push) begin
        push_pointer <= push_pointer + 4'd1;
      end

      outstanding <= outstanding_next;
      queued <= queued_next;
    end
  end

  // prediction request and results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_request <= 1'b0;
    end else if (predict_begin) begin
      predict_request <= 1'b1;
    end else if (predict_finish) begin
      predict_request <= 1'b0;
    end
  end

  // predicted window of each entry, clocked only when its prediction lands
  // D_p c fits 40 bits and asr(R_p c, 10) fits 22, so their upper bits are
  // sign copies and are not held
  for (genvar index = 0; index < 8; index++) begin : g_window
    logic        clk_window;
    logic [85:0] stored;

    etrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (predict_finish & (predict_entry == 3'(index))),
      .test_enable (test_mode),
      .clk_gated   (clk_window)
    );

    always_ff @(posedge clk_window) begin
      stored <= {predict_window, predict_frequency[45:6], predict_rate[21:0]};
    end

    assign window_time[index] = stored[85:62];
    assign window_freq[index] = stored[61:22];
    assign window_rate[index] = stored[21:0];
  end

  // window start, bank claim and the preamble feed
  logic       feed_active;
  logic [6:0] feed_count;
  logic [6:0] feed_preamble_last;
  logic [1:0] feed_epoch_current;
  logic [1:0] feed_bank_current;
  logic       feed_step;
  logic [5:1] feed_valid_delay;
  logic [5:1] feed_first_delay;
  logic [5:1] feed_last_delay;
  logic [1:0] feed_epoch_delay [5:1];
  logic [9:0] feed_address_next;
  logic [1:0] feed_bank_next;
  logic [23:0] lanes_until;
  logic        lanes_until_valid;

  assign feed_step = sample_seen & feed_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claiming <= 1'b0;
      start_armed <= 1'b0;
    end else begin
      claiming <= start_claim;
      start_armed <= start_pending & ~(start_skip | start_cut | start_missed | start_claim) & start_lead[23];
    end
  end

  // epoch of the next claim
  // the replica meets the owner's samples, and those of any window that opens
  // before its own, so the claim takes an epoch that neither the owner nor a
  // window claimed and not yet opened or cut holds. at 20 lanes at most three
  // are held, since claims are at least 32 samples apart and a window opens or
  // is cut within 4N samples.
  assign epoch_used = epoch_claimed | (4'd1 << owner_epoch);

  always_comb begin
    epoch_next = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!epoch_used[i]) begin
        epoch_next = 2'(i);
      end
    end
  end

  // feed end after a cut
  // claims open or are cut in order, so when the last claim is cut no other
  // claim is pending and the owner's preamble is the bound again; the cut of
  // an earlier claim leaves it. a start decided in the cycle of the cut sees
  // the bound after it
  assign feed_restore = cutting_claimed & (dropping_entry == feed_entry);
  assign feed_end_current = feed_restore ? owner_end - LAST_LAG : feed_end;
  assign feed_end_current_valid = feed_restore ? owner_valid : feed_end_valid;

  // claim results and held epochs, clocked by a claim, an opening and a cut after a claim
  logic clk_claim;

  etrk_clock_gate u_gate_claim (
    .clk         (clk),
    .enable      (claiming | cutting_claimed | opening),
    .test_enable (test_mode),
    .clk_gated   (clk_claim)
  );

  always_ff @(posedge clk_claim or negedge rst_n) begin
    if (!rst_n) begin
      feed_end <= '0;
      feed_end_valid <= 1'b0;
      feed_entry <= '0;
      epoch_claimed <= '0;
      for (int i = 0; i < 8; i++) begin
        window_epoch[i] <= '0;
      end
      window_claimed <= '0;
      lanes_until <= '0;
      lanes_until_valid <= 1'b0;
    end else begin
      if (claiming) begin
        window_claimed[start_entry] <= claim_granted;
        window_epoch[start_entry] <= epoch_next;
      end

      if (feed_restore) begin
        assert (epoch_claimed == 4'(4'd1 << window_epoch[dropping_entry]));
        feed_end <= feed_end_current;
        feed_end_valid <= feed_end_current_valid;
      end

      // a cut is written a cycle after its decision, when the pointer has passed it
      if (opening) begin
        epoch_claimed[window_epoch[open_entry]] <= 1'b0;
      end
      if (cutting_claimed) begin
        epoch_claimed[window_epoch[dropping_entry]] <= 1'b0;
      end

      if (started) begin
        assert (!(&epoch_used));
        epoch_claimed[epoch_next] <= 1'b1;
        feed_end <= start_window + 24'(start_preamble_last);
        feed_end_valid <= 1'b1;
        feed_entry <= start_entry;
        lanes_until <= start_window + LANES_FLUSH + 24'(start_preamble_last);
        lanes_until_valid <= 1'b1;
      end
    end
  end

  // preamble feed and its delay line, clocked from a claim until the last
  // symbol has left; in the other cycles every register keeps its value
  logic clk_feed;

  etrk_clock_gate u_gate_feed (
    .clk         (clk),
    .enable      (claiming | feed_active | (|feed_valid_delay) | replica_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_feed)
  );

  always_ff @(posedge clk_feed or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_count <= '0;
      feed_preamble_last <= '0;
      feed_epoch_current <= '0;
      feed_bank_current <= '0;
      feed_valid_delay <= '0;
      feed_first_delay <= '0;
      feed_last_delay <= '0;
      for (int i = 1; i <= 5; i++) begin
        feed_epoch_delay[i] <= '0;
      end
      feed_address_next <= '0;
      feed_bank_next <= '0;
      feed_read <= 1'b0;
      feed_address <= '0;
      feed_bank <= '0;
      replica_valid <= 1'b0;
      replica_symbol <= '0;
      replica_first <= 1'b0;
      replica_last <= 1'b0;
      replica_epoch <= '0;
    end else begin
      if (started) begin
        feed_active <= 1'b1;
        feed_count <= '0;
        feed_preamble_last <= start_preamble_last;
        feed_epoch_current <= epoch_next;
        feed_bank_current <= entry_bank[start_entry];
      end else if (feed_step) begin
        feed_count <= feed_count + 7'd1;
        if (feed_count == feed_preamble_last) begin
          feed_active <= 1'b0;
        end
      end

      // symbol n is read two cycles after sample W+n is seen and meets it at the lanes four cycles later
      feed_valid_delay <= {feed_valid_delay[4:1], feed_step};
      feed_first_delay <= {feed_first_delay[4:1], feed_step & (feed_count == 7'd0)};
      feed_last_delay <= {feed_last_delay[4:1], feed_step & (feed_count == feed_preamble_last)};
      feed_epoch_delay[1] <= feed_epoch_current;
      for (int i = 2; i <= 5; i++) begin
        feed_epoch_delay[i] <= feed_epoch_delay[i - 1];
      end
      feed_address_next <= {3'd0, feed_count};
      feed_bank_next <= feed_bank_current;

      feed_read <= feed_valid_delay[1];
      feed_address <= feed_address_next;
      feed_bank <= feed_bank_next;

      replica_valid <= feed_valid_delay[5];
      replica_first <= feed_first_delay[5];
      replica_last <= feed_last_delay[5];
      replica_epoch <= feed_epoch_delay[5];
      if (feed_valid_delay[5]) begin
        replica_symbol <= feed_data;
      end
    end
  end

  // opening and drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening <= 1'b0;
      banking <= 1'b0;
      cutting <= 1'b0;
      cutting_claimed <= 1'b0;
      dropping_entry <= '0;
      second_banking <= 1'b0;
      second_cutting <= 1'b0;
      second_dropping_entry <= '0;
    end else begin
      opening <= open_now & ~open_no_bank;
      banking <= drop_bank_now;
      cutting <= drop_cut_now;
      cutting_claimed <= drop_cut_now & ~open_no_bank;
      dropping_entry <= open_entry;
      second_banking <= second_bank;
      second_cutting <= second_cut;
      second_dropping_entry <= second_entry;
    end
  end

  // the cut lags are read only with an opening, so they follow the offset
  // only while a window waits to open
  logic clk_cut;

  etrk_clock_gate u_gate_cut (
    .clk         (clk),
    .enable      (open_pointer != start_pointer),
    .test_enable (test_mode),
    .clk_gated   (clk_cut)
  );

  always_ff @(posedge clk_cut or negedge rst_n) begin
    if (!rst_n) begin
      opening_cut <= '0;
    end else begin
      opening_cut <= open_offset[6:0];
    end
  end

  // the burst that owns the sample stream, clocked by an opening, a peak
  // result and until the owner's refined end takes over
  logic clk_owner;

  etrk_clock_gate u_gate_owner (
    .clk         (clk),
    .enable      (opening | peak_taken | (owner_refined_valid & ~owner_switched)),
    .test_enable (test_mode),
    .clk_gated   (clk_owner)
  );

  always_ff @(posedge clk_owner or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner_epoch <= '0;
      owner_last <= '0;
      owner_end <= '0;
      owner_switch <= '0;
      owner_refined <= '0;
      owner_refined_valid <= 1'b0;
      owner_switched <= 1'b0;
      owner_length <= '0;
      record_index[0] <= '0;
      record_index[1] <= '0;
      record_window[0] <= '0;
      record_window[1] <= '0;
      record_cut[0] <= '0;
      record_cut[1] <= '0;
      record_last <= 1'b1;
    end else begin
      if (owner_switching) begin
        owner_last <= owner_refined;
        owner_switched <= 1'b1;
      end

      if (peak_taken & peak_of_owner) begin
        owner_refined <= peak_is_below ? owner_end : peak_s0 + 24'({owner_length + 5'd1, 6'd0});
        owner_refined_valid <= 1'b1;
      end

      if (opening) begin
        owner_valid <= 1'b1;
        owner_epoch <= window_epoch[open_entry];
        owner_last <= open_window + LAST_LAG + 24'(open_length);
        owner_end <= open_window + LAST_LAG + 24'(open_preamble_last);
        owner_switch <= open_window + END_TO_SWITCH + 24'(open_preamble_last);
        owner_refined_valid <= 1'b0;
        owner_switched <= 1'b0;
        owner_length <= entry_length[open_entry];
        record_index[record_next] <= open_entry;
        record_window[record_next] <= open_window;
        record_cut[record_next] <= open_offset[6:0];
        record_last <= record_next;
      end
    end
  end

  // peak results into the queue ahead of the extension
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_taken <= 1'b0;
    end else begin
      peak_taken <= peak_done;
    end
  end

  logic clk_peak_result;

  etrk_clock_gate u_gate_peak_result (
    .clk         (clk),
    .enable      (peak_done),
    .test_enable (test_mode),
    .clk_gated   (clk_peak_result)
  );

  always_ff @(posedge clk_peak_result or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= '0;
      peak_slot <= 1'b0;
      peak_is_below <= 1'b0;
      peak_s0 <= '0;
      peak_lag_taken <= '0;
      peak_delta_taken <= '0;
      peak_phase_taken <= '0;
      peak_quality <= '0;
      peak_of_owner <= 1'b0;
      peak_first_lag <= 1'b0;
    end else begin
      peak_index <= record_index[peak_record];
      peak_slot <= peak_record;
      peak_is_below <= peak_below;
      peak_s0 <= record_window[peak_record] + 24'(peak_lag);
      peak_lag_taken <= peak_lag;
      peak_delta_taken <= peak_delta;
      peak_phase_taken <= peak_phase;
      peak_quality <= peak_quality_next;
      peak_of_owner <= owner_valid & (peak_epoch == owner_epoch);
      peak_first_lag <= peak_lag == record_cut[peak_record];
    end
  end

  assign held_write = peak_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      held_head <= 1'b0;
      held_tail <= 1'b0;
    end else begin
      if (held_write) begin
        held_tail <= ~held_tail;
      end
      if (held_read) begin
        held_head <= ~held_head;
      end
      case ({held_write, held_read})
        2'b10: held_count <= held_count + 2'd1;
        2'b01: held_count <= held_count - 2'd1;
        default: held_count <= held_count;
      endcase
    end
  end

  // held peak results, each slot clocked only when a result is written into it
  for (genvar index = 0; index < 2; index++) begin : g_held
    logic        clk_held;
    logic [77:0] stored;

    etrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (held_write & (held_tail == 1'(index))),
      .test_enable (test_mode),
      .clk_gated   (clk_held)
    );

    always_ff @(posedge clk_held or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {peak_index, peak_slot, peak_is_below, peak_s0, peak_lag_taken, peak_delta_taken,
                   peak_phase_taken, peak_quality, peak_first_lag};
      end
    end

    assign held_index[index] = stored[77:75];
    assign held_slot[index] = stored[74];
    assign held_below[index] = stored[73];
    assign held_s0[index] = stored[72:49];
    assign held_lag[index] = stored[48:42];
    assign held_delta[index] = stored[41:33];
    assign held_phase[index] = stored[32:17];
    assign held_quality[index] = stored[16:1];
    assign held_first_lag[index] = stored[0];
  end

  // extension, clocked while a peak result waits or is being extended
  logic clk_extension;

  etrk_clock_gate u_gate_extension (
    .clk         (clk),
    .enable      ((held_count != 2'd0) | extension_valid | extend_start),
    .test_enable (test_mode),
    .clk_gated   (clk_extension)
  );

  always_ff @(posedge clk_extension or negedge rst_n) begin
    if (!rst_n) begin
      extension_valid <= 1'b0;
      extension_index <= '0;
      extension_slot <= 1'b0;
      extension_below <= 1'b0;
      extension_s0 <= '0;
      extension_lag <= '0;
      extension_delta <= '0;
      extension_phase <= '0;
      extension_quality <= '0;
      extension_first_lag <= 1'b0;
      extension_started <= 1'b0;
      extension_finished <= 1'b0;
      extension_fraction <= '0;
      extension_residual <= '0;
      extend_start <= 1'b0;
    end else begin
      extend_start <= extension_begin;

      if (held_read) begin
        extension_valid <= 1'b1;
        extension_index <= held_index[held_head];
        extension_slot <= held_slot[held_head];
        extension_below <= held_below[held_head];
        extension_s0 <= held_s0[held_head];
        extension_lag <= held_lag[held_head];
        extension_delta <= held_delta[held_head];
        extension_phase <= held_phase[held_head];
        extension_quality <= held_quality[held_head];
        extension_first_lag <= held_first_lag[held_head];
        extension_started <= 1'b0;
        extension_finished <= held_below[held_head];
        extension_fraction <= '0;
        extension_residual <= '0;
      end else if (extension_handoff) begin
        extension_valid <= 1'b0;
      end

      if (extension_begin) begin
        extension_started <= 1'b1;
      end

      if (extension_valid & extension_started & ~extension_finished & extend_done) begin
        extension_finished <= 1'b1;
        extension_fraction <= extend_fraction;
        extension_residual <= extend_residual;
        extension_quality <= extend_quality;
      end
    end
  end

  // state update and the measurement it completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_request <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (extension_handoff) begin
        update_pending <= 1'b1;
      end else if (update_finish) begin
        update_pending <= 1'b0;
      end

      if (update_begin) begin
        update_request <= 1'b1;
      end else if (update_finish) begin
        update_request <= 1'b0;
      end

      if (update_finish) begin
        result_valid <= 1'b1;
      end else if (measurement_push & ~push_dropped) begin
        result_valid <= 1'b0;
      end
    end
  end

  logic clk_update;

  etrk_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (extension_handoff),
    .test_enable (test_mode),
    .clk_gated   (clk_update)
  );

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      update_index <= '0;
      update_below <= 1'b0;
      update_lag <= '0;
      update_prompt <= '0;
      update_delta <= '0;
      update_fraction <= '0;
      update_residual <= '0;
      update_quality <= '0;
    end else begin
      update_index <= extension_index;
      update_below <= extension_below;
      update_lag <= extension_lag;
      update_prompt <= extension_s0[15:0];
      update_delta <= extension_delta;
      update_fraction <= extension_fraction;
      update_residual <= extension_residual;
      update_quality <= extension_quality;
    end
  end

  logic clk_result;

  etrk_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (update_finish),
    .test_enable (test_mode),
    .clk_gated   (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result_status <= '0;
      result_updated <= 1'b0;
      result_delay <= '0;
      result_doppler <= '0;
      result_rate <= '0;
      result_quality <= '0;
    end else begin
      result_status <= update_below ? STATUS_BELOW_THRESHOLD : STATUS_MEASURED;
      result_updated <= update_written & ~update_below;
      result_delay <= update_delay;
      result_doppler <= update_doppler;
      result_rate <= update_rate;
      result_quality <= update_quality;
    end
  end

  // bank release, one a cycle
  logic [3:0] release_wanted;
  logic [3:0] release_set;
  logic [3:0] release_grant;

  always_comb begin
    release_set = '0;
    if (cutting_claimed) begin
      release_set[entry_bank[dropping_entry]] = 1'b1;
    end
    if (peak_taken & peak_is_below) begin
      release_set[entry_bank[peak_index]] = 1'b1;
    end
    if (extension_valid & extension_started & ~extension_finished & extend_done) begin
      release_set[entry_bank[extension_index]] = 1'b1;
    end
  end

  assign release_grant = release_wanted & ~(release_wanted - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wanted <= '0;
      release_bank <= 1'b0;
      release_index <= '0;
    end else begin
      release_wanted <= (release_wanted & ~release_grant) | release_set;
      release_bank <= |release_wanted;
      release_index <= {release_grant[3] | release_grant[2], release_grant[3] | release_grant[1]};
    end
  end

  // latency from the window's last sample to the extension start
  logic [15:0] latency_count [2];
  logic [1:0]  latency_running;
  logic        window_end_seen;

  assign window_end_seen = sample_seen & owner_valid & (sample_time == owner_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_running <= '0;
      latency_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (window_end_seen && record_last == 1'(i)) begin
          latency_running[i] <= 1'b1;
        end
      end

      if (peak_taken & peak_is_below) begin
        latency_running[peak_slot] <= 1'b0;
      end

      latency_valid <= extend_start;
      if (extend_start) begin
        latency_running[extension_slot] <= 1'b0;
      end
    end
  end

  // the counters take a clock only while one of them runs
  logic clk_latency_count;

  etrk_clock_gate u_gate_latency_count (
    .clk         (clk),
    .enable      (window_end_seen | (|latency_running)),
    .test_enable (test_mode),
    .clk_gated   (clk_latency_count)
  );

  always_ff @(posedge clk_latency_count or negedge rst_n) begin
    if (!rst_n) begin
      latency_count[0] <= '0;
      latency_count[1] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (window_end_seen && record_last == 1'(i)) begin
          latency_count[i] <= 16'd2;
        end else if (latency_running[i] && latency_count[i] != 16'hffff) begin
          latency_count[i] <= latency_count[i] + 16'd1;
        end
      end
    end
  end

  logic clk_latency_cycles;

  etrk_clock_gate u_gate_latency_cycles (
    .clk         (clk),
    .enable      (extend_start),
    .test_enable (test_mode),
    .clk_gated   (clk_latency_cycles)
  );

  always_ff @(posedge clk_latency_cycles or negedge rst_n) begin
    if (!rst_n) begin
      latency_cycles <= '0;
    end else begin
      latency_cycles <= latency_count[extension_slot];
    end
  end

  // clock gates
  logic [2:0]  predictor_open_count;
  logic [2:0]  extend_open_count;
  logic        predictor_need;
  logic        extend_need;
  logic        lanes_need;
  logic        ingest_need;
  logic        start_near;
  logic        lanes_hold;
  logic [23:0] time_ahead;
  logic [23:0] near_lead;
  logic [23:0] hold_lead;

  assign near_lead = time_ahead - start_window;
  assign hold_lead = time_next - lanes_until;

  assign predictor_need = predict_pending | update_pending | predict_request | update_request;
  assign extend_need = (|record_active) | (held_count != 2'd0) | extension_valid;
  assign lanes_need = start_near | claiming | (open_pointer != start_pointer) | feed_active
                    | (|feed_valid_delay) | replica_valid | lanes_hold;
  assign ingest_need = lanes_need | predict_request | extend_need | extend_busy;
  assign predictor_ready = predictor_open_count[2];
  assign extend_ready = extend_open_count[2];

  // the time ahead is read only while a window waits to start; it is kept
  // current whenever an entry stands between the start and the allocation
  logic clk_ahead;

  etrk_clock_gate u_gate_ahead (
    .clk         (clk),
    .enable      (start_pointer != alloc_pointer),
    .test_enable (test_mode),
    .clk_gated   (clk_ahead)
  );

  always_ff @(posedge clk_ahead or negedge rst_n) begin
    if (!rst_n) begin
      time_ahead <= '0;
    end else begin
      time_ahead <= time_next + 24'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_near <= 1'b0;
      lanes_hold <= 1'b0;
      gate_predictor <= 1'b0;
      gate_extend <= 1'b0;
      gate_lanes <= '0;
      gate_lag_sum <= 1'b0;
      gate_peak <= 1'b0;
      gate_ingest <= 1'b0;
      predictor_open_count <= '0;
      extend_open_count <= '0;
      record_active <= '0;
      record_collecting <= '0;
    end else begin
      start_near <= (start_pointer != predict_pointer) & ~entry_dropped[start_entry] & ~near_lead[23];
      lanes_hold <= lanes_until_valid & (hold_lead[23] | (hold_lead == 24'd0));

      gate_predictor <= predictor_need | predictor_busy;
      gate_extend <= extend_need | extend_busy;
      gate_lanes <= {4{lanes_need}};
      gate_lag_sum <= lanes_need | lag_sum_busy;
      gate_peak <= lanes_need | lag_sum_busy | peak_busy;
      gate_ingest <= ingest_need;

      if (!gate_predictor) begin
        predictor_open_count <= '0;
      end else if (!predictor_open_count[2]) begin
        predictor_open_count <= predictor_open_count + 3'd1;
      end

      if (!gate_extend) begin
        extend_open_count <= '0;
      end else if (!extend_open_count[2]) begin
        extend_open_count <= extend_open_count + 3'd1;
      end

      for (int i = 0; i < 2; i++) begin
        if (opening && record_next == 1'(i)) begin
          record_active[i] <= 1'b1;
          record_collecting[i] <= 1'b1;
        end else begin
          if (extension_handoff && extension_slot == 1'(i)) begin
            record_active[i] <= 1'b0;
          end
          if (peak_done && peak_record == 1'(i)) begin
            record_collecting[i] <= 1'b0;
          end
        end
      end
    end
  end

  // status
  assign status_window_open = (open_pointer != start_pointer) | (|record_collecting);
  assign status_extending = extension_valid & ~extension_below & ~extension_finished;
  assign status_predicting = predict_request;
  assign status_idle = ~(status_window_open | status_extending | status_predicting);
  assign status_queued = queued;
  assign status_outstanding = outstanding;

endmodule
