{
  "top": "pct_top",
  "files": [
    "build/eco/src/rtl/pct_clock_gate.sv",
    "build/eco/src/rtl/pct_cordic.sv",
    "build/eco/src/rtl/pct_correct.sv",
    "build/eco/src/rtl/pct_filter.sv",
    "build/eco/src/rtl/pct_fine_divider.sv",
    "build/eco/src/rtl/pct_fusion.sv",
    "build/eco/src/rtl/pct_input.sv",
    "build/eco/src/rtl/pct_lane.sv",
    "build/eco/src/rtl/pct_log.sv",
    "build/eco/src/rtl/pct_lookahead.sv",
    "build/eco/src/rtl/pct_reg_front.sv",
    "build/eco/src/rtl/pct_regs.sv",
    "build/eco/src/rtl/pct_reset_sync.sv",
    "build/eco/src/rtl/pct_sram_512x64.sv",
    "build/eco/src/rtl/pct_sync.sv",
    "build/eco/src/rtl/pct_top.sv",
    "build/eco/src/rtl/pct_trigger.sv",
    "build/eco/src/rtl/pct_unwrap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pct_tb",
    "files": [
      "build/eco/src/tb/model/pct_model_pkg.sv",
      "build/eco/src/tb/model/pct_model_core.sv",
      "build/eco/src/tb/model/pct_model_frontend.sv",
      "build/eco/src/tb/pct_model.sv",
      "build/eco/src/tb/pct_tb_pkg.sv",
      "build/eco/src/tb/pct_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reversals",
      "+test=failed_heads",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reload",
      "+test=dense_targets",
      "+test=wide_pulses",
      "+test=exact_hits",
      "+test=log_overflow",
      "+test=early_sets",
      "+test=homing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/pct_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pct.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
