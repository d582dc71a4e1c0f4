# Placement stage

source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl
load_design 3_power
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing against ideal clocks
global_placement -timing_driven -density $place_density

# Add the level's own cells to the placed design, such as spare cells, so that the chains take them
level_step after_global_placement

# Stitch the scan chains by location
stitch_scan_chains $scan_domains $scan_passes
level_step after_scan_stitch

# Put a buffer at every port that switches
buffer_ports

# Buffer for slew, load and fanout
# scan_en is held at 0 in the functional constraints, and only -case_ports gives it a buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# Size the late paths without SLVT, then legalize
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set reports $block_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
puts "place: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [lindex [find_timing_paths -path_group $name -path_delay max] 0]
  if {$path ne ""} {
    puts "place: clock $name worst setup slack [format %.1f [get_property $path slack]] ps"
  }
}

# Report utilization by region
if {$design eq "kolding_cal"} {
  source $::env(PROJECT_DIR)/scripts/region_utilization.tcl
  report_region_utilization
}

write_db $block_dir/4_place.odb
write_def $block_dir/4_place.def
write_verilog $block_dir/4_place.v
