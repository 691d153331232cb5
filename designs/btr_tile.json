{
  "top": "btr_tile",
  "files": [
    "rtl/common/*.v",
    "rtl/tile/*.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "tile_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "btr_tile_tb",
    "files": [
      "tests/bench/btr_tile_tb.sv"
    ],
    "inc": [
      "rtl/common",
      "tests/bench"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=compare +seed=1",
      "+test=compare +seed=2",
      "+test=compare +seed=3",
      "+test=compare +seed=4 +passes=200",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/btr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}