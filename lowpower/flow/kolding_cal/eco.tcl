# Top ECO of release 1.3, the 4.8 GS/s grade at lower power

source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/eco_cells.tcl
load_design 6_route
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use *_SL

# Read the extracted wires for each corner
# The kit has one set of extraction rules, so both corners read the same resistance and capacitance.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/eco.spef
foreach corner {ss ff} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $block_dir/eco.spef
  }
}

# Report timing before the repair
set reports $block_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_hold_before.rpt
report_eco_slack before
set cells_before [cell_placements]

# Repair setup, then hold, at SS and FF in both modes
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells only
set edited [edited_cells $cells_before]
lock_cells_except $edited
detailed_placement
unlock_cells
check_placement -verbose

# Reroute the nets of the edited cells
set touched [unwire_nets_of $edited [nets_of_removed $cells_before]]
global_route -end_incremental
if {$touched > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt
}
report_eco_change $edited $touched

# Fill the rows and join the supplies
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save the final design before extraction, which drops the router's patches
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# Report timing on the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/eco.spef
foreach corner {ss ff} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $block_dir/eco.spef
  }
}
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_hold_after.rpt
report_eco_slack after
