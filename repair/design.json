{
  "top": "kolding_cal",
  "files": [
    "build/repair/tree/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kolding_cal_tb",
    "files": [
      "build/repair/tree/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/repair/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=restarts +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=resets +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=config +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=swaps +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=skew +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=convergence +level=high +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=convergence +level=low +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=clip +cases=build/repair/tree/tests/cases +lane_period_ns=1.666",
      "+test=busy_edge +cases=build/repair/tree/tests/cases +lane_period_ns=1.666"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/repair/tree/model/kolding_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "lane_receiver"
  ],
  "platform": "asap7",
  "flow": {
    "config": "spare/flow/kolding_cal/setup.tcl",
    "sdc": [
      "grade/constraints/kolding_cal.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
