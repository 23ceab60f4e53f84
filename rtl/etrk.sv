module etrk #(
  parameter int N_LANES = 20
) (
  input  logic        clk_sample,
  input  logic        rst_sample_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  output logic [95:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic sample_reset_n;

  etrk_reset_sync u_sample_reset (
    .clk         (clk_sample),
    .reset_in_n  (rst_sample_n),
    .test_mode   (test_mode),
    .reset_out_n (sample_reset_n)
  );

  // root clock gates
  logic       gate_ingest;
  logic [3:0] gate_lanes;
  logic       gate_lag_sum;
  logic       gate_peak;
  logic       gate_extend;
  logic       gate_predictor;
  logic       clk_ingest;
  logic [3:0] clk_lanes;
  logic       clk_lag_sum;
  logic       clk_peak;
  logic       clk_extend;
  logic       clk_predictor;

  etrk_clock_gate u_gate_ingest (
    .clk         (clk_sample),
    .enable      (gate_ingest),
    .test_enable (test_mode),
    .clk_gated   (clk_ingest)
  );

  for (genvar group = 0; group < 4; group++) begin : g_gate_lanes
    etrk_clock_gate u_gate (
      .clk         (clk_sample),
      .enable      (gate_lanes[group]),
      .test_enable (test_mode),
      .clk_gated   (clk_lanes[group])
    );
  end

  etrk_clock_gate u_gate_lag_sum (
    .clk         (clk_sample),
    .enable      (gate_lag_sum),
    .test_enable (test_mode),
    .clk_gated   (clk_lag_sum)
  );

  etrk_clock_gate u_gate_peak (
    .clk         (clk_sample),
    .enable      (gate_peak),
    .test_enable (test_mode),
    .clk_gated   (clk_peak)
  );

  etrk_clock_gate u_gate_extend (
    .clk         (clk_sample),
    .enable      (gate_extend),
    .test_enable (test_mode),
    .clk_gated   (clk_extend)
  );

  // host accesses to the slot state also need the predictor's clock
  logic state_request;
  logic predictor_enable;

  assign predictor_enable = gate_predictor | state_request;

  etrk_clock_gate u_gate_predictor (
    .clk         (clk_sample),
    .enable      (predictor_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_predictor)
  );

  // host interface and request queue
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [3:0]  request_byte_enable;
  logic [31:0] request_write_data;
  logic        request_taken;
  logic        response_valid;
  logic [31:0] response_data;

  // the bus releases hresetn on an hclk edge and a master may start a transfer
  // at the next one, so the hclk side takes the pin without a synchronizer
  etrk_host u_host (
    .hclk                (hclk),
    .hreset_n            (hresetn),
    .test_mode           (test_mode),
    .clk_sample          (clk_sample),
    .sample_reset_n      (sample_reset_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_byte_enable (request_byte_enable),
    .request_write_data  (request_write_data),
    .request_taken       (request_taken),
    .response_valid      (response_valid),
    .response_data       (response_data)
  );

  // ingest
  logic [23:0] time_next;
  logic        overrun;
  logic        sample_seen;
  logic [23:0] sample_time;
  logic        nco_open;
  logic [47:0] nco_freq;
  logic [23:0] nco_rate;
  logic [1:0]  nco_epoch;
  logic        lane_valid;
  logic [11:0] lane_i;
  logic [11:0] lane_q;
  logic [1:0]  lane_epoch;
  logic        buffer_write;
  logic [9:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic [23:0] buffer_time_next;

  etrk_ingest u_ingest (
    .clk              (clk_sample),
    .clk_datapath     (clk_ingest),
    .rst_n            (sample_reset_n),
    .test_mode        (test_mode),
    .datapath_enable  (gate_ingest),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .time_next        (time_next),
    .overrun          (overrun),
    .sample_seen      (sample_seen),
    .sample_time      (sample_time),
    .nco_open         (nco_open),
    .nco_freq         (nco_freq),
    .nco_rate         (nco_rate),
    .nco_epoch        (nco_epoch),
    .lane_valid       (lane_valid),
    .lane_i           (lane_i),
    .lane_q           (lane_q),
    .lane_epoch       (lane_epoch),
    .buffer_write     (buffer_write),
    .buffer_address   (buffer_write_address),
    .buffer_data      (buffer_write_data),
    .buffer_time_next (buffer_time_next)
  );

  // sample buffer
  logic        buffer_read;
  logic [9:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  etrk_sample_buffer u_sample_buffer (
    .clk           (clk_sample),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // correlator bank
  logic        replica_valid;
  logic [7:0]  replica_symbol;
  logic        replica_first;
  logic        replica_last;
  logic [1:0]  replica_epoch;
  logic        result_valid;
  logic [6:0]  result_lag;
  logic [23:0] result_i;
  logic [23:0] result_q;
  logic [1:0]  result_epoch;

  etrk_corr_bank #(
    .N_LANES (N_LANES)
  ) u_corr_bank (
    .clk            (clk_sample),
    .clk_group      (clk_lanes),
    .rst_n          (sample_reset_n),
    .test_mode      (test_mode),
    .sample_valid   (lane_valid),
    .sample_i       (lane_i),
    .sample_q       (lane_q),
    .sample_epoch   (lane_epoch),
    .replica_valid  (replica_valid),
    .replica_symbol (replica_symbol),
    .replica_first  (replica_first),
    .replica_last   (replica_last),
    .replica_epoch  (replica_epoch),
    .result_valid   (result_valid),
    .result_lag     (result_lag),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_epoch   (result_epoch)
  );

  // lag-sum combining
  logic        context_load;
  logic [1:0]  context_epoch;
  logic [3:0]  context_number;
  logic        context_start;
  logic [6:0]  context_cut_lags;
  logic        combined_valid;
  logic [6:0]  combined_lag;
  logic [31:0] combined_magnitude;
  logic [23:0] combined_i;
  logic [23:0] combined_q;
  logic [1:0]  combined_epoch;
  logic        combined_last;
  logic        lag_sum_busy;

  etrk_lag_sum #(
    .N_LANES (N_LANES)
  ) u_lag_sum (
    .clk                (clk_lag_sum),
    .rst_n              (sample_reset_n),
    .result_valid       (result_valid),
    .result_lag         (result_lag),
    .result_i           (result_i),
    .result_q           (result_q),
    .result_epoch       (result_epoch),
    .context_load       (context_load),
    .context_epoch      (context_epoch),
    .context_number     (context_number),
    .context_start      (context_start),
    .context_cut_lags   (context_cut_lags),
    .combined_valid     (combined_valid),
    .combined_lag       (combined_lag),
    .combined_magnitude (combined_magnitude),
    .combined_i         (combined_i),
    .combined_q         (combined_q),
    .combined_epoch     (combined_epoch),
    .combined_last      (combined_last),
    .busy               (lag_sum_busy)
  );

  // peak search
  logic [31:0] peak_threshold;
  logic        peak_done;
  logic        peak_below;
  logic [1:0]  peak_epoch;
  logic [6:0]  peak_lag;
  logic [31:0] peak_magnitude;
  logic [8:0]  peak_delta;
  logic [15:0] peak_phase;
  logic        peak_busy;

  etrk_peak #(
    .N_LANES (N_LANES)
  ) u_peak (
    .clk                (clk_peak),
    .rst_n              (sample_reset_n),
    .combined_valid     (combined_valid),
    .combined_lag       (combined_lag),
    .combined_magnitude (combined_magnitude),
    .combined_i         (combined_i),
    .combined_q         (combined_q),
    .combined_epoch     (combined_epoch),
    .combined_last      (combined_last),
    .peak_threshold     (peak_threshold),
    .peak_done          (peak_done),
    .peak_below         (peak_below),
    .peak_epoch         (peak_epoch),
    .peak_lag           (peak_lag),
    .peak_magnitude     (peak_magnitude),
    .peak_delta         (peak_delta),
    .peak_phase         (peak_phase),
    .busy               (peak_busy)
  );

  // replica banks
  logic        replica_request;
  logic        replica_write;
  logic [1:0]  replica_bank;
  logic [9:0]  replica_address;
  logic [3:0]  replica_byte_enable;
  logic [31:0] replica_write_data;
  logic        replica_done;
  logic [31:0] replica_read_data;
  logic        replica_rejected;
  logic [3:0]  mark_ready;
  logic [3:0]  mark_free;
  logic [7:0]  bank_state;
  logic        claim;
  logic [1:0]  claim_bank;
  logic        claim_granted;
  logic        release_bank;
  logic [1:0]  release_index;
  logic        feed_read;
  logic [1:0]  feed_bank;
  logic [9:0]  feed_address;
  logic [7:0]  feed_data;
  logic        extend_replica_read;
  logic [1:0]  extend_replica_bank;
  logic [9:0]  extend_replica_address;
  logic [7:0]  extend_replica_data;

  etrk_replica_ctrl u_replica (
    .clk              (clk_sample),
    .rst_n            (sample_reset_n),
    .test_mode        (test_mode),
    .host_request     (replica_request),
    .host_write       (replica_write),
    .host_bank        (replica_bank),
    .host_address     (replica_address),
    .host_byte_enable (replica_byte_enable),
    .host_write_data  (replica_write_data),
    .host_done        (replica_done),
    .host_read_data   (replica_read_data),
    .host_rejected    (replica_rejected),
    .mark_ready       (mark_ready),
    .mark_free        (mark_free),
    .bank_state       (bank_state),
    .claim            (claim),
    .claim_bank       (claim_bank),
    .claim_granted    (claim_granted),
    .release_bank     (release_bank),
    .release_index    (release_index),
    .feed_read        (feed_read),
    .feed_bank        (feed_bank),
    .feed_address     (feed_address),
    .feed_data        (feed_data),
    .extend_read      (extend_replica_read),
    .extend_bank      (extend_replica_bank),
    .extend_address   (extend_replica_address),
    .extend_data      (extend_replica_data)
  );

  // extension correlator
  logic        extend_start;
  logic [23:0] extend_start_time;
  logic [3:0]  extend_length_code;
  logic [1:0]  extend_bank;
  logic [15:0] extend_phase;
  logic        extend_early_blank;
  logic        extend_done;
  logic [8:0]  extend_fraction;
  logic [21:0] extend_residual;
  logic [15:0] extend_quality;
  logic        extend_busy;

  etrk_extend u_extend (
    .clk              (clk_extend),
    .rst_n            (sample_reset_n),
    .start            (extend_start),
    .start_time       (extend_start_time),
    .length_code      (extend_length_code),
    .bank             (extend_bank),
    .phase            (extend_phase),
    .early_blank      (extend_early_blank),
    .buffer_time_next (buffer_time_next),
    .buffer_read      (buffer_read),
    .buffer_address   (buffer_read_address),
    .buffer_data      (buffer_read_data),
    .replica_read     (extend_replica_read),
    .replica_bank     (extend_replica_bank),
    .replica_address  (extend_replica_address),
    .replica_data     (extend_replica_data),
    .done             (extend_done),
    .delay_fraction   (extend_fraction),
    .residual         (extend_residual),
    .quality          (extend_quality),
    .busy             (extend_busy)
  );

  // state predictor
  logic [15:0] delay_gain;
  logic [15:0] doppler_gain;
  logic [15:0] rate_gain;
  logic [15:0] delay_per_doppler;
  logic        predict_request;
  logic [7:0]  predict_slot;
  logic [23:0] predict_start;
  logic [15:0] predict_carrier;
  logic [2:0]  predict_entry;
  logic        predict_done;
  logic [23:0] predict_window;
  logic [47:0] predict_frequency;
  logic [23:0] predict_rate;
  logic        update_request;
  logic [7:0]  update_slot;
  logic [23:0] update_start;
  logic [15:0] update_carrier;
  logic [2:0]  update_entry;
  logic        update_below;
  logic        update_last;
  logic [6:0]  update_lag;
  logic [15:0] update_prompt;
  logic [8:0]  update_delta;
  logic [8:0]  update_fraction;
  logic [21:0] update_residual;
  logic [15:0] update_quality;
  logic        update_done;
  logic [23:0] update_delay;
  logic [23:0] update_doppler;
  logic [15:0] update_rate;
  logic        update_written;
  logic        state_write;
  logic [7:0]  state_slot;
  logic [1:0]  state_word;
  logic [3:0]  state_byte_enable;
  logic [31:0] state_write_data;
  logic        state_done;
  logic [31:0] state_read_data;
  logic        predictor_busy;

  etrk_predictor #(
    .N_LANES (N_LANES)
  ) u_predictor (
    .clk               (clk_predictor),
    .rst_n             (sample_reset_n),
    .test_mode         (test_mode),
    .delay_gain        (delay_gain),
    .doppler_gain      (doppler_gain),
    .rate_gain         (rate_gain),
    .delay_per_doppler (delay_per_doppler),
    .predict_request   (predict_request),
    .predict_slot      (predict_slot),
    .predict_start     (predict_start),
    .predict_carrier   (predict_carrier),
    .predict_entry     (predict_entry),
    .predict_done      (predict_done),
    .predict_window    (predict_window),
    .predict_frequency (predict_frequency),
    .predict_rate      (predict_rate),
    .update_request    (update_request),
    .update_slot       (update_slot),
    .update_start      (update_start),
    .update_carrier    (update_carrier),
    .update_entry      (update_entry),
    .update_below      (update_below),
    .update_last       (update_last),
    .update_lag        (update_lag),
    .update_prompt     (update_prompt),
    .update_delta      (update_delta),
    .update_fraction   (update_fraction),
    .update_residual   (update_residual),
    .update_quality    (update_quality),
    .update_done       (update_done),
    .update_delay      (update_delay),
    .update_doppler    (update_doppler),
    .update_rate       (update_rate),
    .update_written    (update_written),
    .host_request      (state_request),
    .host_write        (state_write),
    .host_slot         (state_slot),
    .host_word         (state_word),
    .host_byte_enable  (state_byte_enable),
    .host_write_data   (state_write_data),
    .host_done         (state_done),
    .host_read_data    (state_read_data),
    .busy              (predictor_busy)
  );

  // burst sequencer
  logic        enable;
  logic        measurement_push;
  logic [95:0] measurement_data;
  logic        measurement_delivered;
  logic        event_valid;
  logic [2:0]  event_status;
  logic        latency_valid;
  logic [15:0] latency_cycles;
  logic        status_window_open;
  logic        status_extending;
  logic        status_predicting;
  logic        status_idle;
  logic [2:0]  status_queued;
  logic [3:0]  status_outstanding;

  etrk_sequencer #(
    .N_LANES (N_LANES)
  ) u_sequencer (
    .clk                   (clk_sample),
    .rst_n                 (sample_reset_n),
    .test_mode             (test_mode),
    .desc_data             (desc_data),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .enable                (enable),
    .predict_request       (predict_request),
    .predict_slot          (predict_slot),
    .predict_start         (predict_start),
    .predict_carrier       (predict_carrier),
    .predict_entry         (predict_entry),
    .predict_done          (predict_done),
    .predict_window        (predict_window),
    .predict_frequency     (predict_frequency),
    .predict_rate          (predict_rate),
    .time_next             (time_next),
    .sample_seen           (sample_seen),
    .sample_time           (sample_time),
    .nco_open              (nco_open),
    .nco_freq              (nco_freq),
    .nco_rate              (nco_rate),
    .nco_epoch             (nco_epoch),
    .replica_valid         (replica_valid),
    .replica_symbol        (replica_symbol),
    .replica_first         (replica_first),
    .replica_last          (replica_last),
    .replica_epoch         (replica_epoch),
    .claim                 (claim),
    .claim_bank            (claim_bank),
    .claim_granted         (claim_granted),
    .release_bank          (release_bank),
    .release_index         (release_index),
    .feed_read             (feed_read),
    .feed_bank             (feed_bank),
    .feed_address          (feed_address),
    .feed_data             (feed_data),
    .context_load          (context_load),
    .context_epoch         (context_epoch),
    .context_number        (context_number),
    .context_start         (context_start),
    .context_cut_lags      (context_cut_lags),
    .peak_done             (peak_done),
    .peak_below            (peak_below),
    .peak_epoch            (peak_epoch),
    .peak_lag              (peak_lag),
    .peak_magnitude        (peak_magnitude),
    .peak_delta            (peak_delta),
    .peak_phase            (peak_phase),
    .extend_start          (extend_start),
    .extend_start_time     (extend_start_time),
    .extend_length_code    (extend_length_code),
    .extend_bank           (extend_bank),
    .extend_phase          (extend_phase),
    .extend_early_blank    (extend_early_blank),
    .extend_done           (extend_done),
    .extend_fraction       (extend_fraction),
    .extend_residual       (extend_residual),
    .extend_quality        (extend_quality),
    .update_request        (update_request),
    .update_slot           (update_slot),
    .update_start          (update_start),
    .update_carrier        (update_carrier),
    .update_entry          (update_entry),
    .update_below          (update_below),
    .update_last           (update_last),
    .update_lag            (update_lag),
    .update_prompt         (update_prompt),
    .update_delta          (update_delta),
    .update_fraction       (update_fraction),
    .update_residual       (update_residual),
    .update_quality        (update_quality),
    .update_done           (update_done),
    .update_delay          (update_delay),
    .update_doppler        (update_doppler),
    .update_rate           (update_rate),
    .update_written        (update_written),
    .measurement_push      (measurement_push),
    .measurement_data      (measurement_data),
    .measurement_delivered (measurement_delivered),
    .event_valid           (event_valid),
    .event_status          (event_status),
    .latency_valid         (latency_valid),
    .latency_cycles        (latency_cycles),
    .predictor_busy        (predictor_busy),
    .lag_sum_busy          (lag_sum_busy),
    .peak_busy             (peak_busy),
    .extend_busy           (extend_busy),
    .gate_ingest           (gate_ingest),
    .gate_lanes            (gate_lanes),
    .gate_lag_sum          (gate_lag_sum),
    .gate_peak             (gate_peak),
    .gate_extend           (gate_extend),
    .gate_predictor        (gate_predictor),
    .status_window_open    (status_window_open),
    .status_extending      (status_extending),
    .status_predicting     (status_predicting),
    .status_idle           (status_idle),
    .status_queued         (status_queued),
    .status_outstanding    (status_outstanding)
  );

  // measurement queue
  logic [3:0] measurement_level;

  etrk_meas_queue u_meas_queue (
    .clk        (clk_sample),
    .rst_n      (sample_reset_n),
    .test_mode  (test_mode),
    .push       (measurement_push),
    .push_data  (measurement_data),
    .meas_data  (meas_data),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .delivered  (measurement_delivered),
    .level      (measurement_level)
  );

  // registers
  etrk_regs u_regs (
    .clk                 (clk_sample),
    .rst_n               (sample_reset_n),
    .test_mode           (test_mode),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_byte_enable (request_byte_enable),
    .request_write_data  (request_write_data),
    .request_taken       (request_taken),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .enable              (enable),
    .peak_threshold      (peak_threshold),
    .delay_gain          (delay_gain),
    .doppler_gain        (doppler_gain),
    .rate_gain           (rate_gain),
    .delay_per_doppler   (delay_per_doppler),
    .replica_request     (replica_request),
    .replica_write       (replica_write),
    .replica_bank        (replica_bank),
    .replica_address     (replica_address),
    .replica_byte_enable (replica_byte_enable),
    .replica_write_data  (replica_write_data),
    .replica_done        (replica_done),
    .replica_read_data   (replica_read_data),
    .replica_rejected    (replica_rejected),
    .mark_ready          (mark_ready),
    .mark_free           (mark_free),
    .bank_state          (bank_state),
    .state_request       (state_request),
    .state_write         (state_write),
    .state_slot          (state_slot),
    .state_word          (state_word),
    .state_byte_enable   (state_byte_enable),
    .state_write_data    (state_write_data),
    .state_done          (state_done),
    .state_read_data     (state_read_data),
    .event_valid         (event_valid),
    .event_status        (event_status),
    .overrun             (overrun),
    .latency_valid       (latency_valid),
    .latency_cycles      (latency_cycles),
    .time_next           (time_next),
    .status_window_open  (status_window_open),
    .status_extending    (status_extending),
    .status_predicting   (status_predicting),
    .status_idle         (status_idle),
    .status_queued       (status_queued),
    .status_outstanding  (status_outstanding)
  );

endmodule
