# Lane partition functional mode, 4.8 GS/s grade

# Times are in ps and loads in fF, as in the kit's Liberty.

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name lane_clk -period 1666 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan controls off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets below count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival lane_clk]

# Lane inputs are source-synchronous, so they count from the lane clock at its pin.
set lane_inputs [get_ports {lane_data[*] lane_marker}]
set_input_delay -clock lane_clk -max 900 $lane_inputs
set_input_delay -clock lane_clk -min 200 $lane_inputs

# core-side inputs, from registers of the top
set core_inputs [get_ports {core_rst_n align_flush align_release aligned}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# core-side outputs, from registers of the partition
# The partition keeps 183 ps of the cycle for them, 50 ps more than at 1.0 GHz. A flop, an inverter
# and a port buffer take 87 ps in SLVT behind a leaf up to 9 ps after the mean, and a 700 ps budget
# left 2 ps short in the hand-off read-back.
set core_outputs [get_ports {lane_hold read_entry[*] read_valid overflow underflow lane_in_reset}]
set_output_delay {*}$core_outside -max 650 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan ports
set_input_delay {*}$lane_outside -max 600 [get_ports scan_in_lane]
set_input_delay {*}$lane_outside -min 0 [get_ports scan_in_lane]
set_output_delay {*}$lane_outside -max 700 [get_ports scan_out_lane]
set_output_delay {*}$lane_outside -min 0 [get_ports scan_out_lane]
set_input_delay {*}$core_outside -max 600 [get_ports scan_in_core]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in_core]
set_output_delay {*}$core_outside -max 700 [get_ports scan_out_core]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out_core]

# Bound the lane reset to one core cycle and drop its hold check. It is asserted
# asynchronously and released through the partition's reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n] 833
set_false_path -hold -from [get_ports lane_rst_n]

# Bound the Gray write pointer to the core at 800 ps and drop its hold check. Only
# one bit changes at a time, so the bound keeps the synchronized pointer at most
# one count old.
set write_pointer_sync [get_pins u_write_pointer_sync.stage1*/D]
set_max_delay -ignore_clock_latency -from [get_clocks lane_clk] -to $write_pointer_sync 800
set_false_path -hold -from [get_clocks lane_clk] -to $write_pointer_sync

# Bound the Gray read pointer to the lane side at 800 ps and drop its hold check,
# for the same reason as the write pointer.
set read_pointer_sync [get_pins u_read_pointer_sync.stage1*/D]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync 800
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# Bound the overtake flag and the lane reset state to the core at 800 ps and drop
# their hold checks. Both are levels into two-flop synchronizers.
set status_sync [get_pins {u_overflow_sync.stage1*/D u_lane_reset_sync.stage1*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks lane_clk] -to $status_sync 800
set_false_path -hold -from [get_clocks lane_clk] -to $status_sync

# Bound the alignment state to the lane side at 800 ps, input delay included, and
# drop its hold check. It is a level into a two-flop synchronizer.
set aligned_sync [get_pins u_aligned_sync.stage1*/D]
set_max_delay -ignore_clock_latency -from [get_ports aligned] -to $aligned_sync 800
set_false_path -hold -from [get_ports aligned] -to $aligned_sync

# Bound the buffer entries to the core at 833 ps and drop their hold check. The
# synchronized write pointer qualifies each read no earlier than 1,666 ps after the
# write, and its own bit can arrive almost at once, so the word must settle
# within one core cycle of the write to leave a cycle of margin.
set buffer_entries [get_cells buffer_entry*]
set_max_delay -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk] 833
set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]
