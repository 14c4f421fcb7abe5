{
  "top": "silverfish",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.897,
      "target_ns": 0.897
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silverfish_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=credit",
      "+test=framing",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_apb_cut",
      "+test=integration_backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imager.py",
  "macros": [
    "lane",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/silverfish/config.mk",
    "sdc": [
      "constraints/eco/silverfish.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Towards real time implementation of reconstructive signal processing algorithms using systolic arrays coprocessors"
    ]
  }
}
