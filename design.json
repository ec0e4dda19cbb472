{
  "top": "ranging_modem",
  "files": [
    "rtl/ranging_modem_pkg.sv",
    "rtl/ranging_modem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ranging_modem_tb",
    "files": ["tb/ranging_modem_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ranging_model/__init__.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_search_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
