{
  "top": "dcmp_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "build/dcmp_top_eco/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_link", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dcmp_top_tb",
    "files": ["build/dcmp_top_eco/src/tb/dcmp_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top_eco"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=realtime",
      "+test=escapes",
      "+test=errors",
      "+test=ready_stall",
      "+test=reset_link",
      "+test=reset_core",
      "+test=registers",
      "+test=key_loss",
      "+test=mbist",
      "+test=maxtoggle",
      "+test=segment_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dcmp_top_eco/src/model/dcmp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "dcmp_slice"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/dcmp_top.func.sdc", "constraints/dcmp_top.shift.sdc", "constraints/dcmp_top.bist.sdc"]
  },
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
