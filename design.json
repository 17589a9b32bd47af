{
  "top": "ancd",
  "files": [
    "rtl/ancd_reset_sync.sv",
    "rtl/ancd_clock_gate.sv",
    "rtl/ancd_sram_2p_256x32.sv",
    "rtl/ancd_sram_1p_256x64.sv",
    "rtl/ancd_sram_1p_64x64.sv",
    "rtl/ancd_reciprocal.sv",
    "rtl/ancd_log.sv",
    "rtl/ancd_lane.sv",
    "rtl/ancd_identifier.sv",
    "rtl/ancd_band_stats.sv",
    "rtl/ancd_evaluator.sv",
    "rtl/ancd_scheduler.sv",
    "rtl/ancd_bus_if.sv",
    "rtl/ancd_config.sv",
    "rtl/ancd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.781,
      "target_ns": 6.781
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ancd_tb",
    "files": [
      "tb/ancd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=identify",
      "+test=guard",
      "+test=overrun",
      "+test=bands",
      "+test=reset",
      "+test=modes",
      "+test=coefset",
      "+test=margin",
      "+test=power",
      "+test=sweeps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ancd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ancd.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
