# Top ECO and power recovery of release 1.4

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

# Find the cells of the clock network, which keep their threshold
proc clock_network_cells {} {
  set cells [dict create]
  set pins {}
  foreach clock [all_clocks] {
    lappend pins {*}[get_property $clock sources]
  }
  while {[llength $pins] > 0} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {![dict exists $cells $name] && [regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
        dict set cells $name 1
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $cells
}

# Find the registers behind the clock gates that match a pattern
proc gated_registers {pattern} {
  set registers {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" $pattern] {
    set pins [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pins] > 0} {
      set pin [lindex $pins 0]
      set pins [lrange $pins 1 end]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $load is_clock]} {
          lappend registers $cell
        }
      }
    }
  }
  return $registers
}

# Name the nets of every marker in a router report
proc marked_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match net} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $net
  }
  return [lsort -unique $nets]
}

# Name the cells of every marker in a router report
proc marked_cells {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set cells {}
  foreach {match cell} [regexp -all -inline {inst:(\S+)} $text] {
    lappend cells $cell
  }
  return [lsort -unique $cells]
}

# Count the logic cells of each threshold voltage
proc threshold_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  return [format "%d RVT, %d LVT, %d SLVT (%.2f%% SLVT)" [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Raise the threshold of logic cells whose setup slack exceeds a threshold
# Spare cells keep theirs by name as well as by their dont_touch mark, since a fix in metal can
# change neither.
# Registers, clock gates and the clock network keep theirs, so the tree and the port registers'
# arrivals stay as built. Every cell on a path that then falls under a margin is swapped back, and
# the check repeats until no path is under the margins. Paths launched from the floor registers
# keep the floor's setup slack, or what they had if that was less. The cells keep their footprint
# and pins, so no wire changes.
proc raise_threshold {from to threshold setup_margin hold_margin floor_registers floor} {
  set db [ord::get_db]
  set keep [clock_network_cells]
  set swapped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp "^(.*)_ASAP7_75t_$from\$" $master -> base]
        || [regexp {^spare_[0-9]+_} $name]
        || [regexp {^(DFF|SDF|ICG|DHL|DLL|FILLER|DECAP|TAPCELL)} $base]
        || [dict exists $keep $name]
        || [$db findMaster ${base}_ASAP7_75t_$to] eq "NULL"} {
      continue
    }
    set output [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] 0]
    if {$output eq ""} {
      continue
    }
    set slack [get_property $output slack_max]
    if {[string is double -strict $slack] && $slack >= $threshold} {
      dict set swapped $name $master
    }
  }
  dict for {name master} $swapped {
    replace_cell [get_cells $name] [regsub "_$from\$" $master "_$to"]
  }

  set reverted 0
  for {set round 1} {$round <= 10} {incr round} {
    set paths [concat \
      [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] \
      [find_timing_paths -from $floor_registers -path_delay max -slack_max $floor -group_path_count 10000 -endpoint_path_count 1]]
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [dict exists $swapped [get_full_name $cell]]} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      replace_cell [get_cells $name] [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
  puts "eco: recovery $from to $to from $threshold ps of slack: [expr {[dict size $swapped] + $reverted}] cells, $reverted swapped back"
}

# Recover power on the routed design before the repair
# The margins hold the setup slack that flat timing and the sign-off's own extraction take from the
# top, and the hold slack at FF. SLVT is tried first because it costs the most internal power.
set floor_registers {}
foreach pattern $recovery_floor_gates {
  lappend floor_registers {*}[gated_registers $pattern]
}
if {[llength $floor_registers] == 0} {
  puts "eco: FAIL no register lies behind the gates $recovery_floor_gates"
  exit 1
}
puts "eco: thresholds before recovery, [threshold_counts]; [llength $floor_registers] registers launch under a floor"
raise_threshold SL L 60 $recovery_setup_margin $recovery_hold_margin $floor_registers $recovery_launch_floor
raise_threshold L R 100 $recovery_setup_margin $recovery_hold_margin $floor_registers $recovery_launch_floor
puts "eco: thresholds after recovery, [threshold_counts]"
report_eco_slack recovered
set cells_before [cell_placements]

# Free the rows and open the routes for edits
remove_fillers
global_route -start_incremental

# Repair slew on the scan enable tree with its case analysis lifted
# Both modes hold scan_en constant, so the layout's timer computes no slew on its tree, while the
# sign-off does: 79 scan enable pins of the first fully gated layout were over the slew limit.
# The lift and the restore act on the functional mode, the first one read.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold, at SS and FF in both modes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Move each cell at a marker of the routing stage by two sites, so that its pins get new access
# Routing the net again alone left the same two markers at the register's pin.
if {![file exists $reports/route_drc.rpt]} {
  puts "eco: FAIL the routing stage wrote no $reports/route_drc.rpt"
  exit 1
}
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name [marked_cells $reports/route_drc.rpt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    puts "eco: left $name at its marker, since it is no movable cell of this design"
    continue
  }
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    puts "eco: left the spare $name at its marker, and route its nets again"
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2 * $site_width}] $y
  puts "eco: moved [$inst getName] by two sites, away from a routing marker"
}

# Legalize the new, resized and moved cells only
set edited [edited_cells $cells_before]
lock_cells_except $edited
detailed_placement
unlock_cells
check_placement -verbose

# Reroute the nets of the edited cells and those that the routing stage left with markers
# The routing stage of the fully gated layout left two markers at one register's pin that its own
# rounds did not clear, and the sign-off allows none.
set route_markers [marked_nets $reports/route_drc.rpt]
file delete -force $reports/eco_drc.rpt
set touched [unwire_nets_of $edited [concat [nets_of_removed $cells_before] $route_markers]]
global_route -end_incremental
if {$touched > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt
}
report_eco_change $edited $touched

# Route the nets that still carry markers again from scratch, up to three times
set markers [marked_nets $reports/eco_drc.rpt]
for {set round 1} {$round <= 3 && [llength $markers] > 0} {incr round} {
  global_route -start_incremental
  unwire_nets_of {} $markers
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt
  set markers [marked_nets $reports/eco_drc.rpt]
}
puts "eco: [llength $route_markers] nets with router markers after routing, [llength $markers] left"

# Lift the pin channels' half-density blockages, so that fill reaches every row
# Fill stays out of them, and a cluster held in a channel's middle was then a well with no tap.
set lifted 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "eco: $lifted half-density blockages lifted before the fill"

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
puts "eco: thresholds final, [threshold_counts]"
