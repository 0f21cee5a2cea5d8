{
  "top": "pct_top",
  "files": [
    "rtl/pct_clock_gate.sv",
    "rtl/pct_cordic.sv",
    "rtl/pct_correct.sv",
    "rtl/pct_filter.sv",
    "rtl/pct_fine_divider.sv",
    "rtl/pct_fusion.sv",
    "rtl/pct_input.sv",
    "rtl/pct_lane.sv",
    "rtl/pct_log.sv",
    "rtl/pct_lookahead.sv",
    "rtl/pct_reg_front.sv",
    "rtl/pct_regs.sv",
    "rtl/pct_reset_sync.sv",
    "rtl/pct_sram_512x64.sv",
    "rtl/pct_sync.sv",
    "rtl/pct_top.sv",
    "rtl/pct_trigger.sv",
    "rtl/pct_unwrap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "tb/model/pct_model_pkg.sv",
      "tb/model/pct_model_core.sv",
      "tb/model/pct_model_frontend.sv",
      "tb/pct_model.sv",
      "tb/pct_tb_pkg.sv",
      "tb/pct_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "tb/pct_model.sv",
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
