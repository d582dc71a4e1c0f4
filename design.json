{
  "top": "kolding_cal",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_clk0", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane_clk1", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane_clk2", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane_clk3", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kolding_cal_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lane_period_ns=2.0",
      "+test=restarts +lane_period_ns=2.0",
      "+test=resets +lane_period_ns=2.0",
      "+test=config +lane_period_ns=2.0",
      "+test=swaps +lane_period_ns=2.0",
      "+test=skew +lane_period_ns=2.0",
      "+test=convergence +level=high +lane_period_ns=2.0",
      "+test=convergence +level=low +lane_period_ns=2.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kolding_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "lane_receiver"],
  "platform": "asap7",
  "flow": {"config": "flow/kolding_cal/setup.tcl", "sdc": ["constraints/kolding_cal.func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
