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
    "top": "kolding_cal_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/band_filter.sv",
      "rtl/capture_control.sv",
      "rtl/channel_accumulator.sv",
      "rtl/clock_gate.sv",
      "rtl/coefficient_accumulator.sv",
      "rtl/coefficient_store.sv",
      "rtl/correction_pipeline.sv",
      "rtl/correlator.sv",
      "rtl/estimator.sv",
      "rtl/estimator_multiplier.sv",
      "rtl/gain_divider.sv",
      "rtl/kolding_cal.sv",
      "rtl/lane_deskew.sv",
      "rtl/memory_polynomial.sv",
      "rtl/offset_gain.sv",
      "rtl/output_gate.sv",
      "rtl/packet_handler.sv",
      "rtl/skew_differentiator.sv",
      "rtl/split_multiplier.sv",
      "rtl/sram_128x64.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_256x64.sv",
      "rtl/step_normalizer.sv",
      "rtl/tap_registers.sv",
      "rtl/models/fakeram7_128x64.sv",
      "rtl/models/fakeram7_256x32.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restarts",
      "+test=resets",
      "+test=config",
      "+test=swaps",
      "+test=skew",
      "+test=convergence +level=high",
      "+test=convergence +level=low"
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
