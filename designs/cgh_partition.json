{
  "top": "cgh_partition",
  "files": ["rtl/cgh_pkg.sv", "rtl/common/*.sv", "rtl/partition/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cgh_tb",
    "files": ["rtl/top/*.sv", "tb/cgh_tb_faults.sv", "tb/cgh_tb_clocks.sv", "tb/cgh_tb.sv"],
    "instance": "dut.u_part0",
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=axi_reset +seed=4",
      "+test=resets +seed=5",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +seed=6",
      "+test=black_then_warm",
      "+test=target_errors +seed=7",
      "+test=mbist_traffic +seed=8",
      "+test=ordering +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgh_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/cgh_partition/config.mk", "sdc": ["constraints/cgh_partition.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
