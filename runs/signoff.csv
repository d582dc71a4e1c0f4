name,figure,value
lane_receiver,bench_latency_spread,1
lane_receiver,bench_samples_per_cycle,4
lane_receiver,cell_area_um2,178.328
lane_receiver,core_area_um2,333.532
lane_receiver,die_area_um2,333.532
lane_receiver,excepted_endpoints,604
lane_receiver,exceptions,28
lane_receiver,hold_slack_ns,0.015555
lane_receiver,max_delays_ns,6.8
lane_receiver,period_ns,1
lane_receiver,power_mw,0.429955
lane_receiver,setup_slack_ns,0.087065
lane_receiver,synth_cells,788
lane_receiver,timed_endpoints,1245
lane_receiver,wire_length_um,4420.05
