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
set handle [open $sdc_file]
set text [read $handle]
close $handle
set out [file tempfile sdc_model]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc_model
file delete $sdc_model
read_spef $spef_file

# Write the timing model
set lib_file $handoff_dir/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix $lib_file
puts "handoff: $lib_file"
puts "handoff: $spef_file"

# Write the abstract, the netlist and the constraints of both modes once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  # Give the abstract's obstructions the die's own outline
  # The abstract obstructs the whole bounding box, which at the top would also close the notch that
  # the integrating level keeps for the mixer. Each such box is written as the die polygon instead.
  set block [ord::get_db_block]
  set die [$block getDieAreaPolygon]
  if {![$die isRect]} {
    set micron [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    set full [format "RECT  %g %g %g %g ;" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    set corners {}
    foreach point [$die getPoints] {
      if {[llength $point] == 2} {
        lassign $point x y
      } else {
        set x [$point getX]
        set y [$point getY]
      }
      lappend corners [expr {$x / double($micron)}] [expr {$y / double($micron)}]
    }
    set handle [open $handoff_dir/$design.lef]
    set text [read $handle]
    close $handle
    set count [regsub -all -line "^(\\s*)[string map {. \\.} $full]$" $text "\\1POLYGON  [join [lmap value $corners {format %g $value}]] ;" text]
    set handle [open $handoff_dir/$design.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff: $count obstructions of $design.lef take the die outline"
  }
  write_verilog $handoff_dir/$design.v

  # Write the constraints of both modes, with library cells named by the cell alone
  # Each corner's SRAM view carries the corner in its library name, so a name written from this
  # session would match nothing at TT and FF.
  foreach mode {func shift} file [list $sdc_file $sdc_shift_file] {
    read_sdc -mode $mode $file
    write_sdc -mode $mode $handoff_dir/$design.$mode.sdc
    set handle [open $handoff_dir/$design.$mode.sdc]
    set text [read $handle]
    close $handle
    regsub -all {get_lib_cells \{[^/\{\}]+/} $text "get_lib_cells \{*/" text
    set handle [open $handoff_dir/$design.$mode.sdc w]
    puts -nonewline $handle $text
    close $handle
  }
  foreach file [list $design.lef $design.v $design.func.sdc $design.shift.sdc] {
    puts "handoff: $handoff_dir/$file"
  }
}
