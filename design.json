{
  "top": "pdaf",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdaf_tb",
    "files": [
      "tb/pdaf_bench_pkg.sv",
      "tb/asap7_cells.v",
      "tb/pdaf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=reset_core,reset_ack +seed=2",
      "+test=reset_ctl +seed=3",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=malformed",
      "+test=settings,commit_wait",
      "+test=narrow",
      "+test=cut",
      "+test=short",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdaf_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pdaf_func.sdc"
    ]
  },
  "goal": {
    "figure": "lens_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
