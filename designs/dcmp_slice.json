{
  "top": "dcmp_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "dcmp_slice_tb",
    "files": ["tb/dcmp_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/slice"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=escapes",
      "+test=macro_gaps",
      "+test=multiword",
      "+test=stall",
      "+test=stall +test_mode=1",
      "+test=validity",
      "+test=reset",
      "+test=bist",
      "+test=bist_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/dcmp_slice.func.sdc", "constraints/dcmp_slice.shift.sdc", "constraints/dcmp_slice.bist.sdc"]
  },
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
