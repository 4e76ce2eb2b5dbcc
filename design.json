{
  "top": "mla_engine",
  "files": ["rtl/common/*.sv", "rtl/head/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mla_engine_tb",
    "files": ["tb/mla_tb_pkg.sv", "tb/mla_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=tests/cases/workload",
      "+test=stalls +case=tests/cases/workload",
      "+test=ahb",
      "+test=core_reset +case=tests/cases/short",
      "+test=fabric_reset +case=tests/cases/short",
      "+test=handshake_reset",
      "+test=one_tile +case=tests/cases/one_tile",
      "+test=sparse +case=tests/cases/long_sparse +watchdog_us=3000",
      "+test=late_query +case=tests/cases/short",
      "+test=bist",
      "+test=bist_fault +mbist_fault",
      "+test=bist_fault_all +mbist_fault_all"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mla_model.py",
  "macros": ["mla_head", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/engine/config.mk", "sdc": ["constraints/engine_func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
