{
  "top": "nagoya_jd",
  "files": [
    "rtl/jd_pkg.sv",
    "rtl/jd_ahb_regs.sv",
    "rtl/jd_cholesky.sv",
    "rtl/jd_clock_control.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_engine.sv",
    "rtl/jd_est_link.sv",
    "rtl/jd_mac_lane.sv",
    "rtl/jd_matrix_builder.sv",
    "rtl/jd_operand_buffer.sv",
    "rtl/jd_rsqrt.sv",
    "rtl/jd_rx_front.sv",
    "rtl/jd_rx_writer.sv",
    "rtl/jd_sequencer.sv",
    "rtl/jd_soft_link.sv",
    "rtl/jd_sram_256x32.sv",
    "rtl/jd_sram_512x32.sv",
    "rtl/jd_substitution.sv",
    "rtl/jd_sync.sv",
    "rtl/jd_tap_tracker.sv",
    "rtl/nagoya_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk",
      "period_ns": 97.656,
      "target_ns": 97.656
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nagoya_jd_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/nagoya_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/base",
      "tests/cases/mixed",
      "tests/cases/edge"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=backpressure",
      "+test=reset_each",
      "+test=reset_all +seed=1",
      "+test=clock_stop,cross_buffers",
      "+test=halt",
      "+test=overrun,cross_counts",
      "+test=tags",
      "+test=link_reset",
      "+test=registers",
      "+test=config,cross_config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}