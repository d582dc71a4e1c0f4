# Metal-only round of release 1.4.1

source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/eco_cells.tcl
source [file dirname [info script]]/settings.tcl
set started [clock seconds]
set step_started $started
proc give_up {message} {
  puts "round: FAIL $message"
  exit 1
}
proc step_done {name} {
  set now [clock seconds]
  puts "round: $name took [expr {$now - $::step_started}] s"
  set ::step_started $now
}

# Read release 1.4's routed top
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
step_done "reading the start"

# Read the mapped cones
# Each instance line gives the master and each pin's net; port names stand for the cones' inputs
# and outputs.
proc read_cones {file} {
  set handle [open $file]
  set cells {}
  set name ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\($} $line -> master name]} {
      set pins {}
    } elseif {$name ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
      lappend pins $pin [string map {"\\" "" " " ""} $net]
    } elseif {$name ne "" && [regexp {^\s*\);} $line]} {
      lappend cells [list $name $master $pins]
      set name ""
    } elseif {[regexp {^\s*assign\s} $line]} {
      give_up "the mapped cones hold an assignment, which no spare can make: $line"
    }
  }
  close $handle
  return $cells
}
set cone_cells [read_cones $::env(CONES)]
if {[llength $cone_cells] == 0} {
  give_up "no cell in $::env(CONES)"
}
puts "round: [llength $cone_cells] mapped cells in the cones"

# Group the spare cells by cluster and by function
# A spare is free while every input sits on its cluster's tie and its output drives nothing.
proc function_of {master} {
  foreach {pattern function} {INVx* inverter BUFx* buffer NAND2x* nand2 NOR2x* nor2 AOI22x* aoi22 OAI22x* oai22 XOR2x* xor2 SDFH* flop} {
    if {[string match $pattern $master]} {
      return $function
    }
  }
  return ""
}
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares [dict create]
set free_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z]+[0-9])$} [$inst getName] -> cluster cell]} {
    continue
  }
  set function [function_of [[$inst getMaster] getName]]
  if {$function eq ""} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {[$iterm isOutputSignal]} {
      if {$function ne "flop" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    } elseif {$function eq "flop"} {
      if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm D] && ![string match spare_*_lo $net_name]} {
        set free 0
      }
    } elseif {![string match spare_${cluster}_?? $net_name]} {
      set free 0
    }
  }
  if {$free} {
    dict set spares [$inst getName] [list $function [center_of $inst] $cluster]
    incr free_count
  }
}
puts "round: $free_count free spare cells"

# Find a cone input's nets in the routed design
proc net_of_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    give_up "instance $instance is not in the routed design"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    give_up "$instance/$pin has no net"
  }
  return [$iterm getNet]
}
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    give_up "tapped net [$net getName] has no driver"
  }
  return [center_of [$driver getInst]]
}
set input_nets [dict create]
dict for {port names} $round_taps {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      give_up "tapped net $name of $port is not in the routed design"
    }
    dict lappend input_nets $port $net
  }
}
foreach {port instance} $round_register_inputs {
  dict set input_nets $port [list [net_of_pin $instance QN]]
}

# Take a spare flop for each of the fix's registers, nearest to its anchor
proc take_spare {function x y {avoid {}}} {
  set best ""
  set best_distance 1e12
  dict for {name spare} $::spares {
    lassign $spare kind place
    if {$kind ne $function || [dict exists $::used $name] || $name in $avoid} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    give_up "no free spare $function is left"
  }
  dict set ::used $best 1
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
set used [dict create]
set register_flops [dict create]
set output_pins [dict create]
foreach {register output data anchors} $round_registers {
  set points {}
  foreach anchor $anchors {
    if {[dict exists $register_flops $anchor]} {
      lappend points [lindex [dict get $spares [dict get $register_flops $anchor]] 1]
    } elseif {[dict exists $input_nets $anchor]} {
      foreach net [dict get $input_nets $anchor] {
        lappend points [driver_place $net]
      }
    } else {
      set inst [$block findInst $anchor]
      if {$inst eq "NULL"} {
        give_up "anchor $anchor of $register is neither a register of the fix, a tapped input nor an instance"
      }
      lappend points [center_of $inst]
    }
  }
  lassign [centroid $points] x y
  set flop [take_spare flop $x $y]
  dict set register_flops $register $flop
  dict set input_nets $output [list [net_of_pin $flop QN]]
  dict set output_pins $data [list $flop D]
  puts "round: $register is [string map {_flop0 ""} $flop], [format %.1f [expr {([lindex [dict get $spares $flop] 1 0] - $x + 0.0) / 1000}]] um and [format %.1f [expr {([lindex [dict get $spares $flop] 1 1] - $y + 0.0) / 1000}]] um from its anchors"
}
foreach {instance data old} $round_changed {
  dict set output_pins $data [list $instance D]
  dict set input_nets $old [list [net_of_pin $instance D]]
}

# Place each mapped cell at the mean of what it connects to, then take the nearest free spare
# Cells that read a saturation tap go first, so that they get the spares nearest to the final sum.
set cone_net_cells [dict create]
foreach cell $cone_cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    dict lappend cone_net_cells $net $name
  }
}
proc fixed_points {net} {
  set points {}
  if {[dict exists $::input_nets $net]} {
    foreach routed [dict get $::input_nets $net] {
      lappend points [driver_place $routed]
    }
  }
  if {[dict exists $::output_pins $net]} {
    lassign [dict get $::output_pins $net] instance
    lappend points [center_of [[ord::get_db_block] findInst $instance]]
  }
  return $points
}
set positions [dict create]
set assigned [dict create]
proc settle_positions {} {
  foreach cell $::cone_cells {
    set name [lindex $cell 0]
    if {![dict exists $::positions $name]} {
      dict set ::positions $name [list 100000 100000]
    }
  }
  for {set round 0} {$round < 60} {incr round} {
    foreach cell $::cone_cells {
      lassign $cell name master pins
      if {[dict exists $::assigned $name]} {
        continue
      }
      # A cell on a saturation path sits among its taps and its register alone
      set points {}
      foreach {pin net} $pins {
        lappend points {*}[fixed_points $net]
      }
      if {![dict exists $::critical_cells $name] || [llength $points] == 0} {
        foreach {pin net} $pins {
          foreach other [dict get $::cone_net_cells $net] {
            if {$other ne $name} {
              lappend points [dict get $::positions $other]
            }
          }
        }
      }
      if {[llength $points] > 0} {
        dict set ::positions $name [centroid $points]
      }
    }
  }
}
set order {}
set critical_cells [dict create]
foreach cell $cone_cells {
  lassign $cell name master pins
  set rank 1
  foreach {pin net} $pins {
    if {[lsearch -glob $round_critical_inputs [regsub {\[.*} $net ""]] >= 0} {
      set rank 0
      dict set critical_cells $name 1
    }
  }
  lappend order [list $rank $name $master]
}
set gate_spares [dict create]
foreach entry [lsort -index 0 -integer $order] {
  lassign $entry rank name master
  settle_positions
  lassign [dict get $positions $name] x y
  set function [function_of $master]
  set spare [take_spare $function $x $y]
  if {$rank == 0} {
    # Prefer an SLVT spare of the same function within a few microns more on a saturation path
    set place [lindex [dict get $spares $spare] 1]
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    dict unset used $spare
    set fast ""
    dict for {other data} $spares {
      lassign $data kind other_place
      if {$kind eq $function && ![dict exists $used $other] && [string match *_s* $other]} {
        set other_distance [expr {abs([lindex $other_place 0] - $x) + abs([lindex $other_place 1] - $y)}]
        if {$other_distance < $distance + $round_slvt_extra && ($fast eq "" || $other_distance < $fast_distance)} {
          set fast $other
          set fast_distance $other_distance
        }
      }
    }
    set spare [expr {$fast eq "" ? $spare : $fast}]
    dict set used $spare 1
  }
  dict set gate_spares $name $spare
  dict set assigned $name 1
  dict set positions $name [lindex [dict get $spares $spare] 1]
}
puts "round: [dict size $gate_spares] gates assigned to spares"

# Plan repeaters on long connections
# Loads that lie more than the repeater pitch from their driver in x plus y move to a chain of
# spare buffers, each the nearest free one to a point on the straight path to their centre, one
# pitch after the other. A tapped input counts from the copy that the load takes.
proc place_of_load {net name} {
  return [dict get $::positions $name]
}
proc nearest_copy {net place} {
  set best ""
  foreach routed [dict get $::input_nets $net] {
    lassign [driver_place $routed] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $routed
      set best_distance $distance
    }
  }
  return $best
}
set pitch [expr {$round_repeater_pitch * 1000}]
set repeaters {}
set far_loads [dict create]
dict for {net names} $cone_net_cells {
  # Sort the net's loads by the driver they take
  set groups [dict create]
  foreach name $names {
    set cell [lsearch -inline -index 0 $cone_cells $name]
    foreach {pin other} [lindex $cell 2] {
      if {$other ne $net || $pin eq "Y"} {
        continue
      }
      set place [dict get $positions $name]
      if {[dict exists $input_nets $net]} {
        set source [nearest_copy $net $place]
        set start [driver_place $source]
        set key [$source getName]
      } else {
        set start ""
        foreach candidate $cone_cells {
          lassign $candidate driver_name driver_master driver_pins
          foreach {driver_pin driver_net} $driver_pins {
            if {$driver_net eq $net && $driver_pin eq "Y"} {
              set start [dict get $positions $driver_name]
            }
          }
        }
        if {$start eq ""} {
          give_up "net $net of the cones has no driver"
        }
        set key $net
      }
      set distance [expr {abs([lindex $place 0] - [lindex $start 0]) + abs([lindex $place 1] - [lindex $start 1])}]
      if {$distance > $pitch} {
        dict lappend groups $key [list $name $pin $place $start]
      }
    }
  }
  dict for {key loads} $groups {
    set start [lindex $loads 0 3]
    lassign $start start_x start_y
    lassign [centroid [lmap load $loads {lindex $load 2}]] end_x end_y
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {max(1, int(ceil($length / double($pitch))) - 1)}]
    set chain {}
    for {set step 1} {$step <= $count} {incr step} {
      set share [expr {double($step) / ($count + 1)}]
      lappend chain [take_spare buffer [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
    }
    lappend repeaters [list $net $key $chain [lmap load $loads {lrange $load 0 1}]]
    puts "round: [llength $loads] loads of $net ([expr {$key eq $net ? "cones" : "tap $key"}]) [format %.0f [expr {$length / 1000.0}]] um away, $count repeaters: [join $chain { }]"
  }
}

# Open the incremental route and make the edits
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc free_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [string match spare_*_?? [$net getName]]} {
      # The tie nets are dont_touch as well, and the database refuses to take a pin off one
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $inst
}

# Name a new net for each internal net of the cones
set cone_nets [dict create]
proc cone_net {net} {
  if {[dict exists $::cone_nets $net]} {
    return [dict get $::cone_nets $net]
  }
  set name "clip_[string map {[ _ ] ""} $net]"
  set routed [odb::dbNet_create [ord::get_db_block] $name]
  if {$routed eq "NULL"} {
    give_up "cannot create net $name"
  }
  dict set ::cone_nets $net $routed
  touch $routed
  return $routed
}

# Connect the changed register and the spare flops' data to the cones' outputs
dict for {data pin} $output_pins {
  lassign $pin instance pin_name
  set inst [$block findInst $instance]
  if {[dict exists $used $instance]} {
    free_spare $instance
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [cone_net $data]
}
foreach flop [dict values $register_flops] {
  if {![[$block findInst $flop] isDoNotTouch]} {
    continue
  }
  free_spare $flop
}

# Connect each gate, a tapped input to its nearest copy
proc input_net {net place} {
  if {[dict exists $::input_nets $net]} {
    set best ""
    foreach routed [dict get $::input_nets $net] {
      lassign [driver_place $routed] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $routed
        set best_distance $distance
      }
    }
    touch $best
    return $best
  }
  return [cone_net $net]
}
foreach cell $cone_cells {
  lassign $cell name master pins
  set spare [dict get $gate_spares $name]
  set inst [free_spare $spare]
  set place [lindex [dict get $spares $spare] 1]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      give_up "spare $spare has no pin $pin for $name"
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect [cone_net $net]
    } else {
      $iterm connect [input_net $net $place]
    }
  }
}

# Put the repeaters in: the driver keeps its net, and the far loads move to the chain's last net
foreach repeater $repeaters {
  lassign $repeater net key chain loads
  set driven [expr {$key eq $net ? [cone_net $net] : [[ord::get_db_block] findNet $key]}]
  touch $driven
  set previous $driven
  set step 0
  foreach spare $chain {
    set inst [free_spare $spare]
    [$inst findITerm A] connect $previous
    set next [odb::dbNet_create $block "clip_[string map {[ _ ] ""} $net]_r[incr step]_[llength $chain]"]
    if {$next eq "NULL"} {
      give_up "cannot create a repeater net for $net"
    }
    touch $next
    [$inst findITerm Y] connect $next
    set previous $next
  }
  foreach load $loads {
    lassign $load name pin
    set iterm [[$block findInst [dict get $gate_spares $name]] findITerm $pin]
    $iterm disconnect
    $iterm connect $previous
  }
}

# List the spares that the fix uses, with what each stands for and its nets
set roles [dict create]
dict for {register flop} $register_flops {
  dict set roles $flop "register:$register"
}
dict for {name spare} $gate_spares {
  dict set roles $spare "gate:$name"
}
foreach repeater $repeaters {
  lassign $repeater net key chain
  foreach spare $chain {
    dict set roles $spare "repeater:$key"
  }
}
set out [open $reports/used_spares.txt w]
puts $out "# Spares that release 1.4.1 uses, written by clip/round.tcl: name, cluster, master, role, pin=net"
foreach name [lsort -dictionary [dict keys $used]] {
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  regexp {^(spare_[0-9]+)_} $name -> cluster
  puts $out "$name $cluster [[$inst getMaster] getName] [dict get $roles $name] [join $nets { }]"
}
close $out
puts "round: [dict size $used] spares used, listed in $reports/used_spares.txt"
step_done "editing the netlist"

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
step_done "routing"

# Save the final design
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v
step_done "writing"

# Compare the result with the start: cells, places, masters and wires
set final_cells [cell_placements]
set faults {}
set changed_cells 0
dict for {name placement} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend faults "$name was removed"
    continue
  }
  if {[lrange [dict get $final_cells $name] 0 3] ne [lrange $placement 0 3]} {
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
puts "round: nets rerouted [llength $rerouted], of which [dict size $touched] changed by the fix, listed in $reports/rerouted_nets.txt"
if {[llength $rerouted] > $round_rerouted_bound} {
  lappend faults "[llength $rerouted] nets rerouted, more than the bound of $round_rerouted_bound"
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
report_checks -path_delay max -group_path_count 20 -through $fix_pins -format full_clock_expanded -fields {capacitance slew fanout} > $reports/round_setup_fix.rpt
report_checks -path_delay min -group_path_count 20 -through $fix_pins -format full_clock_expanded > $reports/round_hold_fix.rpt
set tap_pins {}
dict for {port nets} $round_taps {
  if {[lsearch -glob $round_critical_inputs [regsub {\[.*} $port ""]] >= 0} {
    foreach name $nets {
      lappend tap_pins {*}[get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    }
  }
}
report_checks -path_delay max -group_path_count 20 -through $tap_pins > $reports/round_setup_final_sum.rpt
report_checks -path_delay max -group_path_count 10 > $reports/round_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/round_hold.rpt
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
set final_sum [lindex [find_timing_paths -path_delay max -through $tap_pins -sort_by_slack] 0]
puts "round: final-sum stage with the taps' load, setup [format %.1f [get_property $final_sum slack]] ps"
step_done "timing"

puts "round: run time [expr {[clock seconds] - $started}] s"
if {[llength $faults] > 0} {
  give_up "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
puts "round: PASS"
