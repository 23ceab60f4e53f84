rtl/etrk_pkg.sv
rtl/etrk.sv
rtl/etrk_ahb.sv
rtl/etrk_atan2.sv
rtl/etrk_atan2_table.sv
rtl/etrk_cdc_fifo.sv
rtl/etrk_clock_gate.sv
rtl/etrk_corr_bank.sv
rtl/etrk_corr_lane.sv
rtl/etrk_divider.sv
rtl/etrk_extend.sv
rtl/etrk_host.sv
rtl/etrk_ingest.sv
rtl/etrk_lag_sum.sv
rtl/etrk_meas_queue.sv
rtl/etrk_peak.sv
rtl/etrk_predictor.sv
rtl/etrk_regs.sv
rtl/etrk_replica_ctrl.sv
rtl/etrk_reset_sync.sv
rtl/etrk_sample_buffer.sv
rtl/etrk_sequencer.sv
rtl/etrk_serial_divider.sv
rtl/etrk_serial_multiplier.sv
rtl/etrk_sine_table.sv
rtl/etrk_sram_1024x8.sv
rtl/etrk_sram_256x32.sv
rtl/etrk_sram_512x32.sv
rtl/etrk_sync.sv
