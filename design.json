{
  "top": "ppr",
  "files": [
    "rtl/ppr_pkg.sv",
    "rtl/ppr_sync.sv",
    "rtl/ppr_reset_sync.sv",
    "rtl/ppr_clock_gate.sv",
    "rtl/ppr_sram.sv",
    "rtl/ppr_lane_config.sv",
    "rtl/ppr_fir.sv",
    "rtl/ppr_peak.sv",
    "rtl/ppr_saturation.sv",
    "rtl/ppr_table.sv",
    "rtl/ppr_interp.sv",
    "rtl/ppr_lane.sv",
    "rtl/ppr_ahb.sv",
    "rtl/ppr_bridge.sv",
    "rtl/ppr_regs.sv",
    "rtl/ppr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.3166, "target_ns": 8.3166},
    {"port": "ahb_hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ppr_tb",
    "files": ["tb/ppr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=partial", "+test=idle", "+test=vectors", "+test=saturation",
                  "+test=registers", "+test=lanes", "+test=strobes", "+test=resets", "+test=reset_length",
                  "+test=resets +seed=2", "+test=reset_length +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppr_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ppr_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
