{
  "top": "tiac_deep_lane",
  "files": [
    "rtl/tiac_deep_lane.sv",
    "rtl/tiac_lane_accumulator.sv",
    "rtl/tiac_deep_lane_capture.sv",
    "rtl/tiac_lane_coef.sv",
    "rtl/tiac_lane_correct.sv",
    "rtl/tiac_lane_ctrl.sv",
    "rtl/tiac_lane_datapath.sv",
    "rtl/tiac_lane_derivative.sv",
    "rtl/tiac_lane_estimator.sv",
    "rtl/tiac_lane_product.sv",
    "rtl/tiac_sram_2048x39.sv",
    "rtl/tiac_sram_32x46.sv",
    "rtl/tiac_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tiac_deep_lane_tb",
    "files": [
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/tiac_deep_lane_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=capture",
      "+test=correct",
      "+test=valid",
      "+test=control",
      "+test=bank",
      "+test=estimator"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tiac_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tiac_lane_func.sdc"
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
