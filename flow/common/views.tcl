# Partition views of one corner
# Each corner is written in a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output.

source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_db $block_dir/6_route.odb

# Read the constraints without driving cells
# The top's own drivers time the partition's inputs; a driving cell here would be counted into every arc.
set text [read [open $sdc_file]]
set sdc_views $block_dir/views_$corner.sdc
set out [open $sdc_views w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc_views

# Extract the routed wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the timing model, and the abstract once
set view_dir $::env(PROJECT_DIR)/views
write_timing_model -library_name ${design}_[string tolower $corner] $view_dir/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
