# Top functional ECO

source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/eco_cells.tcl
set started [clock seconds]
set step_started $started
proc give_up {message} {
  puts "functional_eco: FAIL $message"
  exit 1
}
proc step_done {name} {
  set now [clock seconds]
  puts "functional_eco: $name took [expr {$now - $::step_started}] s"
  set ::step_started $now
}

# Name the registers whose next state the patch changes
# The square regressor's register subtracts the channel's mean square, and the square shift
# takes its largest value below the square power. The equivalence check of the result against the
# patched netlist proves that no other register needed a new D function.
set changed_registers {}
for {set bit 0} {$bit <= 16} {incr bit} {
  lappend changed_registers "u_estimator.u_correlator.square_operand\[$bit\]\$_DFF_P_"
}
for {set bit 0} {$bit <= 5} {incr bit} {
  lappend changed_registers "u_estimator.u_steps.square_shift\[$bit\]\$_DFFE_PP_"
}

# Read release 1.0's routed top
read_db $::env(START_DB)
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use *_SL
set block [ord::get_db_block]
set reports $block_dir/reports
file mkdir $reports

# Extract the start's wires for each scene
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
}
set_extraction_rules_file $platform/rcx_patterns.rules
read_extraction $block_dir/start.spef

# Take each scene's worst setup and hold slack
proc scene_slacks {} {
  set slacks [dict create]
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach {side delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack] 0]
      dict set slacks $name $side [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
  return $slacks
}

# Report timing before the change
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_hold_before.rpt
report_eco_slack before
set slacks_before [scene_slacks]
set start_cells [cell_placements]
set wire_length_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wire_length_before [$net getName] [list [$wire getLength] [$wire count]]
  }
}
step_done "reading and timing the start"

# List the masters' signal pins for the cone script
set masters_file $block_dir/eco_masters.txt
set out [open $masters_file w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [expr {[$master isBlock] ? "block" : ([$master isSequential] ? "register" : "cell")}]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getIoType]
      }
    }
    puts $out "[$master getName] $kind [join $pins]"
  }
}
close $out

# Take the changed registers' fan-in cones from the patched netlist
set cone_file $block_dir/eco_cone.tcl
set register_options {}
foreach name $changed_registers {
  lappend register_options --register $name
}
if {[catch {exec python3 $::env(PROJECT_DIR)/scripts/eco_cone.py --netlist $::env(ECO_NETLIST) --masters $masters_file \
       {*}$register_options --prefix eco_ --out $cone_file >@ stdout 2>@ stderr} message]} {
  give_up "the cone script stopped: $message"
}
source $cone_file
step_done "finding the cone"

# Map the cone's leaves onto the routed design's nets
# A leaf register must have the netlist's QN function, so that its output net carries the same
# polarity. The netlist maps to DFFHQNx1 and the layout to SDFHx* with scan, both with QN.
set leaf_nets [dict create]
set netlist_function [get_property [lindex [get_lib_pins DFFHQNx1_ASAP7_75t_R/QN] 0] function]
foreach leaf $cone_leaves {
  lassign $leaf netlist_net kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      give_up "the cone reads port $name, which the routed design lacks"
    }
    dict set leaf_nets $netlist_net [$bterm getNet]
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    give_up "the cone reads $kind $name, which the routed design lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    give_up "$name in the routed design has no pin $pin"
  }
  set master [[$inst getMaster] getName]
  if {$kind eq "register"} {
    set function [get_property [lindex [get_lib_pins $master/$pin] 0] function]
    if {![[$inst getMaster] isSequential] || $function ne $netlist_function} {
      give_up "$name is a $master whose $pin is $function, not $netlist_function"
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_leaf[dict size $leaf_nets]]
    $iterm connect $net
  }
  dict set leaf_nets $netlist_net $net
}
puts "functional_eco: [dict size $leaf_nets] leaves of the cone found in the routed design, each register's QN as $netlist_function"

# Open an incremental route for the edits
remove_fillers
global_route -start_incremental

# Disconnect the changed registers from their old logic
set old_data_nets {}
set changed_insts {}
foreach root $cone_roots {
  lassign $root name netlist_net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    give_up "changed register $name is not a register of the routed design"
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_data_nets [$net getName]
    $iterm disconnect
  }
  lappend changed_insts [list $inst $netlist_net]
}

# Add the cone's nets and cells
set new_nets [dict create]
foreach name $cone_nets {
  if {[$block findNet $name] ne "NULL"} {
    give_up "net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}
proc cone_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  if {[dict exists $::leaf_nets $name]} {
    return [dict get $::leaf_nets $name]
  }
  give_up "net $name is neither in the cone nor a leaf"
}
set added {}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    give_up "cannot add $name as a $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend added $inst
}
foreach changed $changed_insts {
  lassign $changed inst netlist_net
  [$inst findITerm D] connect [cone_net $netlist_net]
}
puts "functional_eco: [llength $added] cells and [dict size $new_nets] nets added, [llength $changed_insts] registers connected to them"

# Sweep the gates that drive nothing any more
# Registers, macros, taps and cells on a clock net stay, even with no load.
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set removed {}
set touched_names [dict create]
set pending $old_data_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_names $name
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if {![sweepable $inst]} {
    continue
  }
  set live 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
      incr live [loads_of $other]
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$live > 0} {
    continue
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      dict unset touched_names [$other getName]
      odb::dbNet_destroy $other
    }
  }
  foreach other $inputs {
    dict set touched_names $other 1
    lappend pending $other
  }
}
foreach name $old_data_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched_names $name 1
  }
}
puts "functional_eco: [llength $removed] cells swept"
step_done "editing the netlist"

# Start each new cell at the mean of what it connects to
# Leaf nets count only at their register and root nets at the changed register, since the
# other loads of a leaf net lie anywhere in the block.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchors [dict create]
foreach leaf $cone_leaves {
  lassign $leaf netlist_net kind name
  if {$kind ne "port"} {
    dict set anchors $netlist_net [center_of [$block findInst $name]]
  }
}
foreach changed $changed_insts {
  lassign $changed inst netlist_net
  dict lappend anchors $netlist_net {*}[center_of $inst]
}
set cell_nets [dict create]
set net_cells [dict create]
foreach cell $cone_cells {
  lassign $cell name master_name pins
  foreach {pin net} $pins {
    dict lappend cell_nets $name $net
    dict lappend net_cells $net $name
  }
}
set all_x 0.0
set all_y 0.0
set count 0
dict for {net points} $anchors {
  foreach {x y} $points {
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
    incr count
  }
}
set positions [dict create]
foreach inst $added {
  dict set positions [$inst getName] [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
}
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  dict for {name nets} $cell_nets {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
      if {[dict exists $anchors $net]} {
        foreach {x y} [dict get $anchors $net] {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} {
          lassign [dict get $positions $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    dict set next $name [expr {$count == 0 ? [dict get $positions $name] : [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]}]
  }
  set positions $next
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
set added_names [lmap inst $added {$inst getName}]
lock_cells_except $added_names
detailed_placement
unlock_cells
step_done "placing the new cells"

# Reroute the nets whose pins changed
foreach name [dict keys $new_nets] {
  dict set touched_names $name 1
}
dict for {netlist_net net} $leaf_nets {
  dict set touched_names [$net getName] 1
}
set unwired [unwire_nets_of {} [dict keys $touched_names]]
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc_edit.rpt
step_done "routing the edit"

# Time the edit on its extracted wires
read_extraction $block_dir/edit.spef
report_checks -path_delay max -group_path_count 10 -through [get_pins eco_*/*] > $reports/eco_setup_edit.rpt
report_checks -path_delay min -group_path_count 10 -through [get_pins eco_*/*] > $reports/eco_hold_edit.rpt
report_eco_slack edit
step_done "timing the edit"

# Repair slew, load, setup and hold on the new cells' nets alone
# Every cell and net of release 1.0 is held don't-touch, so repair only sizes and buffers
# the new logic. The leaf nets stay held too, because a buffer there would change old paths.
remove_fillers
global_route -start_incremental
set cells_before_repair [cell_placements]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco_*]
unset_dont_touch [get_nets eco_net_*]
repair_design
# Aim 30 ps past zero, because repair times its resized cells on estimated wires. Without the
# margin the longest new path missed by 15 ps once routed.
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repaired [edited_cells $cells_before_repair]
set movable {}
foreach name $repaired {
  if {![dict exists $start_cells $name]} {
    lappend movable $name
  }
}
lock_cells_except $movable
detailed_placement
unlock_cells
set rewired [unwire_nets_of $repaired [nets_of_removed $cells_before_repair]]
global_route -end_incremental
if {$rewired > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt
} else {
  file copy -force $reports/eco_drc_edit.rpt $reports/eco_drc.rpt
}
report_eco_change $repaired $rewired
step_done "repairing the new logic"

# Fill the rows and join the supplies
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
set placement_faults [catch {check_placement -verbose -report_file_name $reports/eco_placement.rpt} placement_message]

# Save the final design
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v
step_done "filling and writing"

# List the cells added and removed against the start, and the old cells that moved or changed size
set final_cells [cell_placements]
set added_cells {}
set moved_cells {}
dict for {name placement} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend added_cells "$name [lindex $placement 0]"
  } elseif {[lrange [dict get $start_cells $name] 0 3] ne [lrange $placement 0 3]} {
    lappend moved_cells "$name [lrange [dict get $start_cells $name] 0 3] -> [lrange $placement 0 3]"
  }
}
set removed_cells {}
dict for {name placement} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend removed_cells "$name [lindex $placement 0]"
  }
}
foreach {file lines} [list added_cells.txt $added_cells removed_cells.txt $removed_cells moved_cells.txt $moved_cells] {
  set out [open $reports/$file w]
  puts -nonewline $out [join [lsort $lines] \n][expr {[llength $lines] ? "\n" : ""}]
  close $out
}

# Count the nets whose wires differ from the start
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  set now [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
  if {![dict exists $wire_length_before $name] || [dict get $wire_length_before $name] ne $now} {
    incr rerouted
  }
}
foreach name [dict keys $wire_length_before] {
  if {[$block findNet $name] eq "NULL"} {
    incr rerouted
  }
}
puts "functional_eco: cells added [llength $added_cells], listed in $reports/added_cells.txt"
puts "functional_eco: cells removed [llength $removed_cells], listed in $reports/removed_cells.txt"
puts "functional_eco: start cells moved or resized [llength $moved_cells], listed in $reports/moved_cells.txt"
puts "functional_eco: nets rerouted $rerouted, of which $unwired unwired by the edit and $rewired by repair"

# Judge the layout
# Every input of a new cell must have a driver, every new cell a load, and every new cell a place.
set faults {}
if {$placement_faults} {
  lappend faults "check_placement: $placement_message"
}
set drc_count 0
if {[catch {open $reports/eco_drc.rpt} drc_file]} {
  give_up "the router's report cannot be read: $drc_file"
}
foreach line [split [read $drc_file] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr drc_count
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs:|bbox|congestion|comment)} $line]} {
    lappend faults "cannot read the router's report line '$line'"
    break
  }
}
close $drc_file
if {$drc_count > 0} {
  lappend faults "$drc_count router DRC violations"
}
foreach line $added_cells {
  set inst [$block findInst [lindex $line 0]]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is not connected"
      } elseif {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
        lappend faults "$name/$pin is on [$net getName], which has no driver"
      }
    } elseif {$net ne "NULL"} {
      incr loads [loads_of $net]
    }
  }
  if {$loads == 0} {
    lappend faults "$name drives nothing"
  }
}
puts "functional_eco: router DRC count $drc_count, placement [expr {$placement_faults ? "illegal" : "legal"}]"
if {[llength $faults] > 0} {
  give_up "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}

# Report timing on the final wires
if {[catch {read_extraction $block_dir/eco.spef} message]} {
  give_up "the final wires cannot be extracted: $message"
}
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -through [get_pins eco_*/*] > $reports/eco_setup_new_cells.rpt
report_checks -path_delay min -group_path_count 10 -through [get_pins eco_*/*] > $reports/eco_hold_new_cells.rpt
report_eco_slack after
set slacks_after [scene_slacks]
dict for {scene figures} $slacks_before {
  set after [dict get $slacks_after $scene]
  puts "functional_eco: $scene setup [dict get $figures setup] -> [dict get $after setup] ps, hold [dict get $figures hold] -> [dict get $after hold] ps"
}
step_done "timing the result"
puts "functional_eco: run time [expr {[clock seconds] - $started}] s"
puts "functional_eco: PASS"
