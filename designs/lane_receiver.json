{
  "top": "lane_receiver",
  "files": [
    "rtl/lane_receiver.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lane_receiver_tb",
    "files": [
      "tb/lane_receiver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lane_period_ns=2.0",
      "+test=sequence +seed=1 +lane_period_ns=2.0",
      "+test=sequence +seed=2 +lane_period_ns=2.0",
      "+test=sequence +seed=3 +lane_period_ns=2.0",
      "+test=test_mode +seed=1 +lane_period_ns=2.0",
      "+test=test_mode +seed=2 +lane_period_ns=2.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kolding_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_receiver/setup.tcl",
    "sdc": [
      "constraints/lane_receiver.func.sdc"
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
