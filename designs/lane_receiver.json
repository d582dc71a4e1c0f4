{
  "top": "lane_receiver",
  "files": ["rtl/lane_receiver.sv", "rtl/sync_cell.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "kolding_cal_tb",
    "instance": "dut.u_lane0",
    "files": ["rtl/kolding_cal.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/kolding_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane_receiver/setup.tcl", "sdc": ["constraints/lane_receiver.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
