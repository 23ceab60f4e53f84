{
  "top": "etrk",
  "files": [
    "rtl/etrk_pkg.sv",
    "rtl/etrk.sv",
    "rtl/etrk_ahb.sv",
    "rtl/etrk_atan2.sv",
    "rtl/etrk_atan2_table.sv",
    "rtl/etrk_cdc_fifo.sv",
    "rtl/etrk_clock_gate.sv",
    "rtl/etrk_corr_bank.sv",
    "rtl/etrk_corr_lane.sv",
    "rtl/etrk_divider.sv",
    "rtl/etrk_extend.sv",
    "rtl/etrk_host.sv",
    "rtl/etrk_ingest.sv",
    "rtl/etrk_lag_sum.sv",
    "rtl/etrk_meas_queue.sv",
    "rtl/etrk_peak.sv",
    "rtl/etrk_predictor.sv",
    "rtl/etrk_regs.sv",
    "rtl/etrk_replica_ctrl.sv",
    "rtl/etrk_reset_sync.sv",
    "rtl/etrk_sample_buffer.sv",
    "rtl/etrk_sequencer.sv",
    "rtl/etrk_serial_divider.sv",
    "rtl/etrk_serial_multiplier.sv",
    "rtl/etrk_sine_table.sv",
    "rtl/etrk_sram_1024x8.sv",
    "rtl/etrk_sram_256x32.sv",
    "rtl/etrk_sram_512x32.sv",
    "rtl/etrk_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etrk_tb",
    "files": [
      "tb/etrk_tb_pkg.sv",
      "tb/etrk_ahb_master.sv",
      "tb/etrk_ahb_monitor.sv",
      "tb/etrk_stream_driver.sv",
      "tb/etrk_desc_driver.sv",
      "tb/etrk_meas_checker.sv",
      "tb/etrk_port_checker.sv",
      "tb/etrk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=combining",
      "+test=drops",
      "+test=host_race,cut_claim,slot_overwrite,late_predictions,cut_after_claim,open_first_lag",
      "+test=backpressure",
      "+test=reset_tracker",
      "+test=reset_host",
      "+test=lag_sweep",
      "+test=same_slot",
      "+test=workload +jitter=1",
      "+test=drops +jitter=1",
      "+test=open_chain,context_drop,host_reset_edges,host_reset_read"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/etrk_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/etrk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Black-box approximation of bivariate functions for FPGAs (Thomas, Imperial College London)"
    ]
  }
}
