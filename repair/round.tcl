# Metal-only round of release 1.4.2

source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/eco_cells.tcl
source [file dirname [info script]]/settings.tcl
set started [clock seconds]
proc give_up {message} {
  puts "round: FAIL $message"
  exit 1
}

# Read release 1.4.1's routed top
read_db $::env(START_DB)
read_sdc $sdc_file
source $platform/setRC.tcl
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $block_dir/reports
file mkdir $reports

# Note every cell and every net's wire of the start
set start_cells [cell_placements]
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set start_wires [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
}

# Read the spares that release 1.4.1 uses, and their clusters
set previous [dict create]
set clusters [dict create]
set handle [open $repair_previous_used]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![string match #* [lindex $lines 0]]} {
  give_up "$repair_previous_used has no header line"
}
foreach line [lrange $lines 1 end] {
  if {[llength $line] < 4 || ![regexp {^spare_[0-9]+$} [lindex $line 1]]} {
    give_up "unparsed line of $repair_previous_used: $line"
  }
  dict set previous [lindex $line 0] $line
  dict set clusters [lindex $line 1] 1
}
puts "round: [dict size $previous] spares used by release 1.4.1 in [dict size $clusters] clusters, which alone give spares"

# Find the free spares of those clusters
# A spare is free while every input sits on its cluster's tie and its output drives nothing.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_(s?)(inv|nor)[0-9]$} [$inst getName] -> cluster fast function]} {
    continue
  }
  if {![dict exists $clusters $cluster] || [dict exists $previous [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      set free 0
    } elseif {[$iterm isInputSignal] && [$net getName] ne "${cluster}_lo"} {
      set free 0
    }
  }
  if {$free} {
    dict set spares [$inst getName] [list $function$fast [center_of $inst]]
  }
}
puts "round: [dict size $spares] free inverters and NOR gates in those clusters"

# Take the nearest free spare of a function
set used [dict create]
proc take_spare {function point} {
  set best ""
  dict for {name spare} $::spares {
    lassign $spare kind place
    if {$kind ne $function || [dict exists $::used $name]} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    give_up "no free spare $function is left"
  }
  dict set ::used $best 1
  puts "round: $best taken, [format %.1f [expr {$best_distance / 1000.0}]] um from its anchor"
  return $best
}
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    give_up "instance $name is not in the routed design"
  }
  return $inst
}
proc data_net {name} {
  set iterm [[find_inst $name] findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    give_up "$name/D has no net"
  }
  return [$iterm getNet]
}
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    give_up "net [$net getName] has no driver"
  }
  return [center_of [$driver getInst]]
}

# Choose the busy term's gates beside the register, between the two data drivers
set busy_inst [find_inst $repair_busy_register]
set busy_old [data_net $repair_busy_register]
set store_net [data_net $repair_store_register]
set anchor [centroid [list [center_of $busy_inst] [driver_place $busy_old] [driver_place $store_net]]]
set busy_nor [take_spare nor $anchor]
set busy_inverter [take_spare inv [lindex [dict get $spares $busy_nor] 1]]

# Choose the constant's inverter among the lane pins
set lane_points {}
foreach pin $repair_lane_pins {
  lassign [split $pin /] instance pin_name
  lappend lane_points [center_of [find_inst $instance]]
}
set constant_inverter [take_spare inv [centroid $lane_points]]

# Open the incremental route and make the edits
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    give_up "cannot create net $name"
  }
  touch $net
  return $net
}
proc free_spare {name} {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match spare_*_lo [$net getName]]} {
      # The tie nets are dont_touch as well, and the database refuses to take a pin off one
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $inst
}

# Make the busy register's data the OR of its old data and the store term
set busy_n [new_net repair_busy_n]
set busy_d [new_net repair_busy_d]
set nor [free_spare $busy_nor]
[$nor findITerm A] connect $busy_old
[$nor findITerm B] connect $store_net
[$nor findITerm Y] connect $busy_n
set inverter [free_spare $busy_inverter]
[$inverter findITerm A] connect $busy_n
[$inverter findITerm Y] connect $busy_d
set data [$busy_inst findITerm D]
$data disconnect
$data connect $busy_d
touch $busy_old
touch $store_net

# Tie the lanes' core-side resets high from an inverter on its cluster's low tie
set constant [new_net repair_lane_core_rst_n]
set inverter [find_inst $constant_inverter]
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect $constant
foreach pin $repair_lane_pins {
  lassign [split $pin /] instance pin_name
  set iterm [[find_inst $instance] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    give_up "$pin has no net"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $constant
}
puts "round: [llength $repair_lane_pins] lane reset pins moved to [$constant getName]"

# List the spares that releases 1.4.1 and 1.4.2 use, with their nets
set roles [dict create $busy_nor "gate:status_busy_n" $busy_inverter "gate:status_busy_d" $constant_inverter "constant:lane_core_rst_n"]
set out [open $reports/used_spares.txt w]
puts $out "# Spares that releases 1.4.1 and 1.4.2 use, written by repair/round.tcl: name, cluster, master, role, pin=net"
foreach name [lsort -dictionary [concat [dict keys $previous] [dict keys $used]]] {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : [lindex [dict get $previous $name] 3]}]
  regexp {^(spare_[0-9]+)_} $name -> cluster
  puts $out "$name $cluster [[$inst getMaster] getName] $role [join $nets { }]"
}
close $out
puts "round: [dict size $used] spares taken, [expr {[dict size $previous] + [dict size $used]}] listed in $reports/used_spares.txt"

# Route the changed nets alone
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $reports/changed_nets.txt w]
puts -nonewline $out [join [lsort -dictionary [dict keys $touched]] \n]\n
close $out
puts "round: [dict size $touched] nets whose pins changed unwired for routing, listed in $reports/changed_nets.txt"
global_route -end_incremental
detailed_route -output_drc $reports/round_drc.rpt

# Save the final design
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# Compare the result with the start: cells, places, masters and wires
set final_cells [cell_placements]
set faults {}
dict for {name placement} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend faults "$name was removed"
  } elseif {[lrange [dict get $final_cells $name] 0 3] ne [lrange $placement 0 3]} {
    lappend faults "$name moved or changed master"
  }
}
dict for {name placement} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend faults "$name was added"
  }
}
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  set now [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} {
    lappend rerouted $name
  }
}
set out [open $reports/rerouted_nets.txt w]
puts -nonewline $out [join [lsort $rerouted] \n]\n
close $out
puts "round: nets rerouted [llength $rerouted], of which [dict size $touched] changed by the round, listed in $reports/rerouted_nets.txt"
if {[llength $rerouted] > $repair_rerouted_bound} {
  lappend faults "[llength $rerouted] nets rerouted, more than the bound of $repair_rerouted_bound"
}

# Read the router's violations
set drc_count 0
if {[catch {open $reports/round_drc.rpt} drc_file]} {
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
puts "round: router DRC count $drc_count"

# Time the result on its extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/round.spef
foreach corner {ss ff} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $block_dir/round.spef
  }
}
set fix_pins {}
foreach name [dict keys $used] {
  lappend fix_pins {*}[get_pins -quiet $name/*]
}
report_checks -path_delay max -group_path_count 10 -through $fix_pins -format full_clock_expanded -fields {capacitance slew fanout} > $reports/round_setup_fix.rpt
report_checks -path_delay min -group_path_count 10 -through $fix_pins -format full_clock_expanded > $reports/round_hold_fix.rpt
report_checks -path_delay max -group_path_count 10 > $reports/round_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/round_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/round_electrical.rpt
foreach scene [get_scenes *] {
  set name [get_name $scene]
  foreach {side delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack] 0]
    set fix [lindex [find_timing_paths -path_delay $delay -scenes $name -through $fix_pins -sort_by_slack] 0]
    set worst_slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    set fix_slack [expr {$fix eq "" ? "none" : [format %.1f [get_property $fix slack]]}]
    puts "round: $name $side worst $worst_slack ps, through the fix $fix_slack ps"
    if {$fix_slack ne "none" && $fix_slack < 0} {
      lappend faults "$name $side through the fix misses by $fix_slack ps"
    }
  }
}

puts "round: run time [expr {[clock seconds] - $started}] s"
if {[llength $faults] > 0} {
  give_up "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
puts "round: PASS"
