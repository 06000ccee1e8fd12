{
  "top": "valu",
  "files": [
    "build/eco2/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 3.75,
      "target_ns": 3.75
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valu_tb",
    "files": [
      "build/eco2/tb/valu_tb_pkg.sv",
      "build/eco2/tb/valu_tb.sv"
    ],
    "inc": [
      "build/eco2/tb"
    ],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=export_hold",
      "+test=float",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reset_core +seed=2",
      "+test=reset_both +seed=2",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/valu_model.py",
  "macros": [
    {
      "name": "valu_lane",
      "model": "build/eco2/rtl/valu_lane.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/valu.mk",
    "sdc": [
      "constraints/grade_1200/valu_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
