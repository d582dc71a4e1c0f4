# Hand-off views of one corner
# Each corner runs in a session of its own, because with several corners loaded every timing model
# takes the slow corner's clock-to-output.

source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_db $block_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set suffix [string tolower $corner]

# Extract the final wires
# The kit has one set of extraction rules, so the files of every corner hold the same wires.
set spef_file $handoff_dir/${design}_$suffix.spef
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file

# Read the functional constraints without driving cells
# The integrating level's own drivers time the inputs; a driving cell here would be counted into every arc.
set text [read [open $sdc_file]]
set sdc_model $block_dir/handoff_$corner.sdc
set out [open $sdc_model w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc_model
read_spef $spef_file

# Write the timing model
set lib_file $handoff_dir/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix $lib_file
puts "handoff: $lib_file"
puts "handoff: $spef_file"

# Write the abstract, the netlist and the constraints of both modes once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  write_verilog $handoff_dir/$design.v
  read_sdc -mode func $sdc_file
  write_sdc -mode func $handoff_dir/$design.func.sdc
  read_sdc -mode shift $sdc_shift_file
  write_sdc -mode shift $handoff_dir/$design.shift.sdc
  foreach file [list $design.lef $design.v $design.func.sdc $design.shift.sdc] {
    puts "handoff: $handoff_dir/$file"
  }
}
