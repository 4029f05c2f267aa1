{
  "top": "bev_splat",
  "files": [
    "build/bank16/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8824,
      "target_ns": 1.8824
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bev_splat_tb",
    "files": [
      "build/bank16/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/bank16/src/tests/cases/model_beats.hex",
      "build/bank16/src/tests/cases/model_shift.hex",
      "build/bank16/src/tests/cases/model_drain.hex",
      "build/bank16/src/tests/cases/model_sums.hex",
      "build/bank16/src/tests/cases/model_sat.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=forward",
      "+test=passes",
      "+test=drain",
      "+test=checksum",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=saturation",
      "+test=workload",
      "+test=bus_error"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bank16/src/model/bev_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bev_splat_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Color Media Instructions for Embedded Parallel Processors, section 3.1"
    ]
  }
}
