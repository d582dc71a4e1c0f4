# Clock tree stage

source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_design 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price clock wires on M5, where the tree routes
# The kit's clock estimate of 51 ohm/um is the worst layer's; M5 has 19.
set_wire_rc -clock -layer M5

# Build the level's tree
source $::env(PROJECT_DIR)/flow/$design/clock.tcl

# Time port budgets against the built tree, in both modes
# Shift paths run from a scan flop's output to its neighbour's scan input with little wire between,
# so hold is repaired in the shift mode as well.
load_modes
estimate_parasitics -placement

# Repair setup, then hold; SLVT is free from here on
unset_dont_use *_SL
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
set reports $block_dir/reports
file mkdir $reports
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
puts "cts: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

write_db $block_dir/5_cts.odb
