{
  "top": "tiac_top",
  "files": [
    "rtl/tiac_sync.sv",
    "rtl/tiac_reset_sync.sv",
    "rtl/tiac_clock_gate.sv",
    "rtl/tiac_hold_latch.sv",
    "rtl/tiac_sram_128x64.sv",
    "rtl/tiac_sram_32x46.sv",
    "rtl/tiac_lane_accumulator.sv",
    "rtl/tiac_lane_product.sv",
    "rtl/tiac_lane_derivative.sv",
    "rtl/tiac_lane_correct.sv",
    "rtl/tiac_lane_datapath.sv",
    "rtl/tiac_lane_estimator.sv",
    "rtl/tiac_lane_coef.sv",
    "rtl/tiac_lane_capture.sv",
    "rtl/tiac_lane_ctrl.sv",
    "rtl/tiac_lane.sv",
    "rtl/tiac_async_fifo.sv",
    "rtl/tiac_cfg_decoder.sv",
    "rtl/tiac_cfg_emitter.sv",
    "rtl/tiac_ctl_bus.sv",
    "rtl/tiac_executor.sv",
    "rtl/tiac_loop_chain.sv",
    "rtl/tiac_loop.sv",
    "rtl/tiac_top_stream.sv",
    "rtl/tiac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiac_top_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/tiac_top_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=correct +seed=1",
      "+test=config +seed=2",
      "+test=capture +seed=3",
      "+test=profile +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=skew +seed=7",
      "+test=config +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=correct +seed=9",
      "+test=capture +seed=10",
      "+test=sums +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tiac_model.py",
  "macros": [
    "tiac_lane",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tiac_top_func.sdc"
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
