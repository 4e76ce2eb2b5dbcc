{
  "top": "mla_head",
  "files": ["rtl/common/*.sv", "rtl/head/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mla_engine_tb",
    "instance": "dut.u_head_0",
    "files": ["rtl/engine/*.sv", "tb/mla_tb_pkg.sv", "tb/mla_engine_tb.sv"],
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
      "+test=sparse +case=tests/cases/sparse",
      "+test=late_query +case=tests/cases/short",
      "+test=bist",
      "+test=bist_fault +mbist_fault",
      "+test=bist_fault_all +mbist_fault_all"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mla_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/head/config.mk", "sdc": ["constraints/head_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
