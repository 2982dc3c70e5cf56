{
  "top": "tomato_clm_c3",
  "files": [
    "rtl/clm_pkg.sv",
    "rtl/clm_update_const_pkg.sv",
    "rtl/clm_sync.sv",
    "rtl/clm_reset_catch.sv",
    "rtl/clm_reset_sync.sv",
    "rtl/clm_clock_gate.sv",
    "rtl/clm_sram.sv",
    "rtl/clm_edge_lane.sv",
    "rtl/clm_edge.sv",
    "rtl/clm_ramp.sv",
    "rtl/clm_moment.sv",
    "rtl/clm_update_product.sv",
    "rtl/clm_update_round.sv",
    "rtl/clm_update.sv",
    "rtl/clm_limit.sv",
    "rtl/clm_cfg_engine.sv",
    "rtl/clm_cfg_bridge_fabric.sv",
    "rtl/clm_cfg_bridge_ramp.sv",
    "rtl/clm_cfg_regs.sv",
    "rtl/clm_cfg.sv",
    "rtl/tomato_clm.sv"
  ],
  "defines": [
    "TOMATO_CLM_C3"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ramp",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_ramp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tomato_clm_tb",
    "files": [
      "tb/clm_model_pkg.sv",
      "tb/clm_bench_pkg.sv",
      "tb/tomato_clm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=20",
      "+test=config",
      "+test=reset_ramp",
      "+test=reset_fabric",
      "+test=sequencer +seed=11",
      "+test=limits",
      "+test=lanes",
      "+test=cascade",
      "+test=cubic",
      "+test=capture",
      "+test=tearing",
      "+test=fit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/clm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tomato_clm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_deadline_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
