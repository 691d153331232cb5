{
  "top": "btr_top",
  "files": [
    "rtl/common/*.v",
    "rtl/tile/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    },
    {
      "port": "bt_power_good",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btr_top_tb",
    "files": [
      "tests/bench/btr_top_tb.sv"
    ],
    "inc": [
      "rtl/common",
      "tests/bench"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=maps",
      "+test=dense",
      "+test=sof",
      "+test=power",
      "+test=resets",
      "+test=hold",
      "+test=apb,probes",
      "+test=timeout,late_fail",
      "+test=restart,late_flush",
      "+test=last",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btr_model.py",
  "macros": [
    "fakeram7_256x34",
    "btr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/btr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "run_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}