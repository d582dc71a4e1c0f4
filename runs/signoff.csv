name,figure,value
kolding_cal,bench_latency_spread,1
kolding_cal,bench_samples_per_cycle,4
kolding_cal,cell_area_um2,11555
kolding_cal,core_area_um2,41444.8
kolding_cal,die_area_um2,42328.9
kolding_cal,excepted_endpoints,2306
kolding_cal,exceptions,16
kolding_cal,hold_slack_ns,0.004954
kolding_cal,max_delays_ns,6.8
kolding_cal,period_ns,1
kolding_cal,power_mw,67.0226
kolding_cal,setup_slack_ns,0.032064
kolding_cal,synth_cells,71707
kolding_cal,timed_endpoints,51986
kolding_cal,wire_length_um,484620
kolding_cal_4800,bench_latency_spread,1
kolding_cal_4800,bench_samples_per_cycle,4
kolding_cal_4800,cell_area_um2,11501.5
kolding_cal_4800,core_area_um2,41444.8
kolding_cal_4800,die_area_um2,42328.9
kolding_cal_4800,excepted_endpoints,2306
kolding_cal_4800,exceptions,16
kolding_cal_4800,hold_slack_ns,0.006054
kolding_cal_4800,max_delays_ns,6.633
kolding_cal_4800,period_ns,0.833
kolding_cal_4800,power_mw,80.661
kolding_cal_4800,setup_slack_ns,0.026333
kolding_cal_4800,synth_cells,73635
kolding_cal_4800,timed_endpoints,51986
kolding_cal_4800,wire_length_um,482952
kolding_cal_4800_eco,bench_latency_spread,1
kolding_cal_4800_eco,bench_samples_per_cycle,4
kolding_cal_4800_eco,cell_area_um2,11842.8
kolding_cal_4800_eco,core_area_um2,41444.8
kolding_cal_4800_eco,die_area_um2,42328.9
kolding_cal_4800_eco,excepted_endpoints,2486
kolding_cal_4800_eco,exceptions,16
kolding_cal_4800_eco,hold_slack_ns,0.004829
kolding_cal_4800_eco,max_delays_ns,6.633
kolding_cal_4800_eco,period_ns,0.833
kolding_cal_4800_eco,power_mw,72.5595
kolding_cal_4800_eco,setup_slack_ns,0.013014
kolding_cal_4800_eco,synth_cells,73575
kolding_cal_4800_eco,timed_endpoints,52480
kolding_cal_4800_eco,wire_length_um,496386
kolding_cal_4800_lp,bench_latency_spread,1
kolding_cal_4800_lp,bench_samples_per_cycle,4
kolding_cal_4800_lp,cell_area_um2,11515.3
kolding_cal_4800_lp,core_area_um2,41444.8
kolding_cal_4800_lp,die_area_um2,42328.9
kolding_cal_4800_lp,excepted_endpoints,2474
kolding_cal_4800_lp,exceptions,16
kolding_cal_4800_lp,hold_slack_ns,0.005591
kolding_cal_4800_lp,max_delays_ns,6.633
kolding_cal_4800_lp,period_ns,0.833
kolding_cal_4800_lp,power_mw,72.0001
kolding_cal_4800_lp,setup_slack_ns,0.019116
kolding_cal_4800_lp,synth_cells,73218
kolding_cal_4800_lp,timed_endpoints,52140
kolding_cal_4800_lp,wire_length_um,485316
kolding_cal_4800_repair,bench_latency_spread,1
kolding_cal_4800_repair,bench_samples_per_cycle,4
kolding_cal_4800_repair,cell_area_um2,11842.8
kolding_cal_4800_repair,core_area_um2,41444.8
kolding_cal_4800_repair,die_area_um2,42328.9
kolding_cal_4800_repair,excepted_endpoints,2478
kolding_cal_4800_repair,exceptions,16
kolding_cal_4800_repair,hold_slack_ns,0.004829
kolding_cal_4800_repair,max_delays_ns,6.633
kolding_cal_4800_repair,period_ns,0.833
kolding_cal_4800_repair,power_mw,72.56
kolding_cal_4800_repair,setup_slack_ns,0.012022
kolding_cal_4800_repair,synth_cells,73520
kolding_cal_4800_repair,timed_endpoints,52472
kolding_cal_4800_repair,wire_length_um,496563
kolding_cal_4800_spare,bench_latency_spread,1
kolding_cal_4800_spare,bench_samples_per_cycle,4
kolding_cal_4800_spare,cell_area_um2,11842.8
kolding_cal_4800_spare,core_area_um2,41444.8
kolding_cal_4800_spare,die_area_um2,42328.9
kolding_cal_4800_spare,excepted_endpoints,2474
kolding_cal_4800_spare,exceptions,16
kolding_cal_4800_spare,hold_slack_ns,0.005942
kolding_cal_4800_spare,max_delays_ns,6.633
kolding_cal_4800_spare,period_ns,0.833
kolding_cal_4800_spare,power_mw,72.5578
kolding_cal_4800_spare,setup_slack_ns,0.012689
kolding_cal_4800_spare,synth_cells,73218
kolding_cal_4800_spare,timed_endpoints,52468
kolding_cal_4800_spare,wire_length_um,495098
kolding_cal_eco,bench_latency_spread,1
kolding_cal_eco,bench_samples_per_cycle,4
kolding_cal_eco,cell_area_um2,11570.6
kolding_cal_eco,core_area_um2,41444.8
kolding_cal_eco,die_area_um2,42328.9
kolding_cal_eco,excepted_endpoints,2306
kolding_cal_eco,exceptions,16
kolding_cal_eco,hold_slack_ns,0.004991
kolding_cal_eco,max_delays_ns,6.8
kolding_cal_eco,period_ns,1
kolding_cal_eco,power_mw,66.9887
kolding_cal_eco,setup_slack_ns,0.032063
kolding_cal_eco,synth_cells,69765
kolding_cal_eco,timed_endpoints,51986
kolding_cal_eco,wire_length_um,488500
lane_receiver,cell_area_um2,178.488
lane_receiver,core_area_um2,333.532
lane_receiver,die_area_um2,342.309
lane_receiver,excepted_endpoints,604
lane_receiver,exceptions,28
lane_receiver,hold_slack_ns,0.014285
lane_receiver,max_delays_ns,6.8
lane_receiver,period_ns,1
lane_receiver,power_mw,0.403003
lane_receiver,setup_slack_ns,0.078691
lane_receiver,synth_cells,788
lane_receiver,timed_endpoints,1245
lane_receiver,wire_length_um,4511.81
lane_receiver_4800,cell_area_um2,180.019
lane_receiver_4800,core_area_um2,333.532
lane_receiver_4800,die_area_um2,342.309
lane_receiver_4800,excepted_endpoints,604
lane_receiver_4800,exceptions,28
lane_receiver_4800,hold_slack_ns,0.012933
lane_receiver_4800,max_delays_ns,6.633
lane_receiver_4800,period_ns,0.833
lane_receiver_4800,power_mw,0.507755
lane_receiver_4800,setup_slack_ns,0.015756
lane_receiver_4800,synth_cells,793
lane_receiver_4800,timed_endpoints,1245
lane_receiver_4800,wire_length_um,4546.4
