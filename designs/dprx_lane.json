{
  "top": "dprx_lane",
  "files": [
    "rtl/common/*.v",
    "rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "link_clk",
      "period_ns": 2.4691,
      "target_ns": 2.4691
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dprx_lane_tb",
    "files": [
      "tb/lane/dprx_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=fec_errors",
      "+test=latency",
      "+test=align",
      "+test=resets",
      "+test=fifo",
      "+test=fec_switch",
      "+test=disparity",
      "+test=marker",
      "+test=fec_resume",
      "+test=relock"
    ]
  },
  "spec": [
    "doc/specification.rst",
    "doc/interface.rst",
    "doc/lane.rst",
    "doc/fec.rst",
    "doc/link_format.rst"
  ],
  "model": "model/",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/dprx_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_fec_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
