# Kolding-CAL scan shift mode, 4.8 GS/s grade

# Times are in ps and loads in fF, as in the kit's Liberty.

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 60 [get_clocks lane_clk*]
set_clock_uncertainty -hold 8 [get_clocks lane_clk*]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Keep 10% each way on the SRAM macros. Their slow and fast views are scaled from the kit's
# typical view, not characterized, so they count as typical-only views.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]

# Hold the scan controls on, since shift mode exists only to load the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets below count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# scan ports of the lane-domain chains 0 to 3
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$lane_outside -max 2000 [get_ports scan_in[$lane]]
    set_input_delay {*}$lane_outside -min 0 [get_ports scan_in[$lane]]
    set_output_delay {*}$lane_outside -max 2000 [get_ports scan_out[$lane]]
    set_output_delay {*}$lane_outside -min 0 [get_ports scan_out[$lane]]
}

# scan ports of the core-domain chains 4 to 15
set core_scan_in [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# functional ports, held to their functional budgets
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$core_outside -max 500 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
set_output_delay {*}$core_outside -max 500 $cfg_outputs
set_output_delay {*}$core_outside -min 0 $cfg_outputs
set out_ports [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_outside -max 450 $out_ports
set_output_delay {*}$core_outside -min 0 $out_ports
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list lane_data${lane}[*] lane_marker$lane]]
    set_input_delay -clock lane_clk$lane -max 900 $lane_inputs
    set_input_delay -clock lane_clk$lane -min 200 $lane_inputs
}

# Bound the core reset and drop its hold check. In test mode it bypasses the
# reset synchronizer and reaches every core register directly.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 5000
set_false_path -hold -from [get_ports core_rst_n]

# Bound each lane reset and drop its hold check. In test mode it bypasses the
# lane partition's reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n*] 5000
set_false_path -hold -from [get_ports lane_rst_n*]

# Bound the alignment state into each lane partition at 800 ps and drop its hold
# check. The partition's view checks it against lane_clkN, since it enters that
# domain through a two-flop synchronizer, and the bound includes the partition's
# own path to the first stage.
set aligned_pins [get_pins u_lane*/aligned]
set_max_delay -ignore_clock_latency -to $aligned_pins 800
set_false_path -hold -to $aligned_pins
