{
  "top": "bharani",
  "files": ["rtl/pnt_pkg.sv", "rtl/pnt_clock_gate.sv", "rtl/pnt_sync2.sv", "rtl/pnt_reset_sync.sv", "rtl/bharani.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_sym", "period_ns": 9.5238, "target_ns": 9.5238},
    {"port": "clk_dec", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_sym_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dec_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bharani_tb",
    "files": ["tb/bharani_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnt_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
