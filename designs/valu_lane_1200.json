{
  "top": "valu_lane",
  "files": [
    "rtl/valu_clock_gate.sv",
    "rtl/valu_lane_adder.sv",
    "rtl/valu_lane_alignment.sv",
    "rtl/valu_lane_exponent_compare.sv",
    "rtl/valu_lane_magnitude.sv",
    "rtl/valu_lane_multiplier.sv",
    "rtl/valu_lane_normalize.sv",
    "rtl/valu_lane_operand_select.sv",
    "rtl/valu_lane_reduction.sv",
    "rtl/valu_lane_round.sv",
    "rtl/valu_lane_swizzle.sv",
    "rtl/valu_lane_unpack.sv",
    "rtl/valu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "valu_lane_tb",
    "files": [
      "tb/valu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_vectors.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=arith",
      "+test=hold",
      "+test=gaps",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/valu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1200/valu_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
