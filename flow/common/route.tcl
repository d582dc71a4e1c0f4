# Routing stage

source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_design 5_cts
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use *_SL

# Route globally and repair on the routes
global_route -congestion_report_file $block_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail and fill the rows
detailed_route -output_drc $block_dir/reports/route_drc.rpt
# Each threshold voltage needs fillers of its own implant
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save the routed design before extraction, which drops the router's patches
write_db $block_dir/6_route.odb
write_def $block_dir/6_route.def
write_verilog $block_dir/6_route.v

# Report timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 > $block_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $block_dir/reports/route_hold.rpt
puts "route: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
