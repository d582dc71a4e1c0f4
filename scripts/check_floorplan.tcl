# Floorplan and scan check

# Usage: DB=placed.odb TOP_SETUP=flow/kolding_cal/setup.tcl LANE_SETUP=flow/lane_receiver/setup.tcl
#        LANE_LEF=views/lane_receiver.lef, run by the layout tool.

set failures 0
set channel_um 14.0
set utilization_low 47.0
set utilization_high 57.0
set chain_count 16

proc report {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Read the placed design
read_db $::env(DB)
set block [ord::get_db_block]
puts "check_floorplan: [$block getName] from $::env(DB)"

# Find the L and its notch
set die [$block getDieArea]
set die_points [[$block getDieAreaPolygon] getPoints]
set core_points [[$block getCoreAreaPolygon] getPoints]
proc inner_corner {points box} {
  foreach point $points {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return $point
    }
  }
  return {}
}
set notch_corner [inner_corner $die_points $die]
set core_box [$block getCoreArea]
set core_corner [inner_corner $core_points $core_box]
# A core stored as its bounding box takes the notch less the die-to-core margin.
if {$core_corner eq {} && $notch_corner ne {}} {
  set core_corner [list [expr {[lindex $notch_corner 0] - ([$core_box xMin] - [$die xMin])}] \
                        [expr {[lindex $notch_corner 1] - ([$core_box yMin] - [$die yMin])}]]
}
if {[llength $die_points] != 6 || $notch_corner eq {} || $core_corner eq {}} {
  report outline 0 "the die is not an L ([llength $die_points] corners)"
  puts "check_floorplan: FAIL"
  exit 1
}
lassign $notch_corner notch_x notch_y
lassign $core_corner core_notch_x core_notch_y
set box_area [expr {double([$die dx]) * [$die dy]}]
set notch_area [expr {double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]
set notch_share [expr {100.0 * $notch_area / $box_area}]
set northeast [expr {$notch_x > [$die xMin] && $notch_y > [$die yMin]}]
foreach point $die_points {
  lassign $point x y
  if {$x == [$die xMax] && $y == [$die yMax]} {
    set northeast 0
  }
}
report outline [expr {$northeast && $notch_share > 20.0 && $notch_share < 30.0}] \
  [format "die %.2f x %.2f um, notch at the northeast corner from (%.2f, %.2f), %.1f%% of the box" \
    [um [$die dx]] [um [$die dy]] [um $notch_x] [um $notch_y] $notch_share]

# Keep every cell out of the notch
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend intruders [$inst getName]
  }
}
report notch_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances reach into the notch [lrange $intruders 0 4]"

# Block placement over the notch
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set blocked 1
  }
}
report notch_placement $blocked "a placement blockage covers the notch"

# Block every routing layer over the notch
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
          && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
report notch_routing [expr {[llength $open_layers] == 0}] "routing layers open over the notch: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Count cells and macros over the L, leaving out fill, so that a filled database reads as placed
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core_box dx]) * [$core_box dy] - double([$core_box xMax] - $core_notch_x) * ([$core_box yMax] - $core_notch_y)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of the L (cells %.0f um2, macros %.0f um2, core %.0f um2; held to %.0f%% to %.0f%%)" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] $utilization_low $utilization_high]

# Find the side of a macro that holds its signal pins
proc pin_side {inst {pattern *}} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                   south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

# Collect the macros
set macros {}
set srams {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  } else {
    lappend lanes $inst
  }
}
report macro_count [expr {[llength $srams] == 6 && [llength $lanes] == 4}] "[llength $srams] SRAMs and [llength $lanes] lane partitions"

# Hold macros to upright orientations, inside the L and apart
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set upright [expr {[$inst getOrient] in {R0 MY MX R180}}]
  set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin] \
                      && [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax] \
                      && !([$box xMax] > $core_notch_x && [$box yMax] > $core_notch_y)}]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps [$other getName]
    }
  }
  report macro/$name [expr {$upright && $inside && [llength $overlaps] == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), [$inst getPlacementStatus], inside the L $inside, overlaps [expr {[llength $overlaps] ? $overlaps : {none}}]"
}

# Keep each macro flush with a core edge or a channel away from it
# A gap narrower than one row holds no row, so it counts as flush.
set channel [expr {round($channel_um * 1000)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edges [list \
  [list west x [$core_box xMin] [$core_box yMin] [$core_box yMax]] \
  [list south y [$core_box yMin] [$core_box xMin] [$core_box xMax]] \
  [list north y [$core_box yMax] [$core_box xMin] $core_notch_x] \
  [list east x [$core_box xMax] [$core_box yMin] $core_notch_y] \
  [list notch_south y $core_notch_y $core_notch_x [$core_box xMax]] \
  [list notch_west x $core_notch_x $core_notch_y [$core_box yMax]]]
foreach inst $macros {
  set box [$inst getBBox]
  set close {}
  foreach edge $edges {
    lassign $edge side axis at from to
    if {$axis eq "x"} {
      if {[$box yMax] <= $from || [$box yMin] >= $to} continue
      set gap [expr {min(abs([$box xMin] - $at), abs([$box xMax] - $at))}]
    } else {
      if {[$box xMax] <= $from || [$box xMin] >= $to} continue
      set gap [expr {min(abs([$box yMin] - $at), abs([$box yMax] - $at))}]
    }
    if {$gap >= $row_height && $gap < $channel} {
      lappend close "$side [um $gap] um"
    }
  }
  report edge/[$inst getName] [expr {[llength $close] == 0}] "flush or at least $channel_um um from every core edge [expr {[llength $close] ? "(not: $close)" : ""}]"
}

# Give each SRAM a free pin channel in front of its pin side
foreach inst $srams {
  set box [$inst getBBox]
  set side [pin_side $inst]
  switch $side {
    west { set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]] }
    east { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]] }
    south { set front [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]] }
    north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]] }
  }
  lassign $front x0 y0 x1 y1
  set blocked {}
  if {$x0 < [$core_box xMin] || $y0 < [$core_box yMin] || $x1 > [$core_box xMax] || $y1 > [$core_box yMax]} {
    lappend blocked "core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      lappend blocked [$other getName]
    }
  }
  report channel/[$inst getName] [expr {[llength $blocked] == 0}] \
    "pins on the $side side, $channel_um um in front [expr {[llength $blocked] ? "blocked by $blocked" : "free"}]"
}

# Place the lane partitions on the west edge in lane order, lane pins facing west
set lanes [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set previous_y -1
foreach inst $lanes {
  set box [$inst getBBox]
  set side [pin_side $inst lane_data*]
  report lane/[$inst getName] [expr {[$box xMin] == [$core_box xMin] && $side eq "west" && [$box yMin] > $previous_y}] \
    "west edge [expr {[$box xMin] == [$core_box xMin]}], lane-side pins face $side, above the lane before [expr {[$box yMin] > $previous_y}]"
  set previous_y [$box yMin]
}

# Hold the ports to their edges
proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  return [$bterm getBBox]
}
proc edge_of {box} {
  global die notch_x notch_y
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax] && [$box xMax] <= $notch_x} { return north }
  if {[$box xMax] >= [$die xMax] && [$box yMax] <= $notch_y} { return east }
  return notch
}
set wanted {
  core_clk west core_rst_n west lane_clk* west lane_rst_n* west lane_data* west lane_marker* west
  cfg_* north out_* east scan_* south test_mode south
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $wanted {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
  } elseif {$side eq "" || [edge_of [$bterm getBBox]] ne $side} {
    lappend misplaced "$name [edge_of [$bterm getBBox]]"
  }
}
report pins [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 5], [llength $unplaced] unplaced [lrange $unplaced 0 5]"

# Put core_clk between lanes 1 and 2, and each lane's pins beside its partition
set clock_box [port_box core_clk]
if {[llength $lanes] == 4 && $clock_box ne {}} {
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set between [expr {$clock_y > [[[lindex $lanes 1] getBBox] yMax] && $clock_y < [[[lindex $lanes 2] getBBox] yMin]}]
  report core_clk_pin $between "core_clk at y = [um $clock_y] um, between lanes 1 and 2 $between"
}
foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  set box [$inst getBBox]
  set away {}
  foreach bterm [$block getBTerms] {
    if {[string match "lane_data${lane}*" [$bterm getName]] || [$bterm getName] in [list lane_clk$lane lane_rst_n$lane lane_marker$lane]} {
      set pin [$bterm getBBox]
      if {[$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} {
        lappend away [$bterm getName]
      }
    }
  }
  report lane_pins/$lane [expr {[llength $away] == 0}] "ports of lane $lane beside [$inst getName] ([llength $away] away [lrange $away 0 3])"
}

# Collect the nets of the scan enable's buffer tree
# Repair on the routed database buffers the enable with inverter pairs as well, so the tree is
# followed through inverters, and only the nets of the enable's own polarity are collected.
proc enable_nets {net depth {inverted 0}} {
  set found [expr {$inverted ? {} : [list [$net getName]]}]
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[enable_nets [$output getNet] [expr {$depth - 1}] $next]
        }
      }
    }
  }
  return $found
}
set scan_enable_bterm [$block findBTerm scan_en]
set scan_enable_nets [expr {$scan_enable_bterm eq "NULL" ? {} : [enable_nets [$scan_enable_bterm getNet] 24]}]

# Tell whether a mux input is its scan side, the one paired with the scan enable
proc scan_data_pin {inst pin} {
  global scan_enable_nets
  set partner [string map {1 2 2 1} $pin]
  if {$partner eq $pin} {
    return 0
  }
  set iterm [$inst findITerm $partner]
  return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $scan_enable_nets}]
}

# Follow a scan net through buffers to the next scan pin
# A flip-flop with an asynchronous clear has no scan twin, so its chain passes through a mux into D.
proc scan_targets {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in_* $pin]} {
      lappend found [list pass $inst [string map {scan_in_ scan_out_} $pin]]
    } elseif {[string match *scan_mux* [$inst getName]] && [scan_data_pin $inst $pin]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
          if {[string match DFFASR* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
            lappend found [list flop [$sink getInst]]
          }
        }
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_targets [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Trace back a register's clock to its port
proc clock_root {inst} {
  set net [output_net $inst CLK]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [output_net $driver $input]
  }
  return ""
}

# Trace the scan chains
set flops {}
set unscanned {}
set async {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] ""
  } elseif {[string match DFFASR* $master]} {
    dict set flops [$inst getName] ""
    lappend async [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend unscanned [$inst getName]
  }
}
report scan_flops [expr {[llength $unscanned] == 0}] \
  "[dict size $flops] scan flops, [llength $unscanned] flops without scan [lrange $unscanned 0 3]"
if {[llength $async]} {
  puts "NOTE scan_flops: [llength $async] flops with an asynchronous clear must reach their chain through a scan mux, since no scan flop of the kit has one: [lrange $async 0 7]"
}
set stitched 0
dict for {name chain} $flops {
  if {$name in $async} continue
  set si [output_net [$block findInst $name] SI]
  if {$si ne "NULL" && [llength [$si getITerms]] > 1 && ![string match *tie* [string tolower [$si getName]]]} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  report chains 0 "the chains are not stitched"
} else {
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [port_box scan_in\[$chain\]]
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set members {}
    set passes {}
    set problem ""
    set clocks {}
    while {$net ne "NULL" && $problem eq ""} {
      set targets [scan_targets $net 8]
      if {[llength $targets] != 1} {
        set problem "[llength $targets] scan targets on net [$net getName]"
        break
      }
      lassign [lindex $targets 0] kind what pin
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          set problem "ends at $what"
        }
        break
      } elseif {$kind eq "pass"} {
        lappend passes "[$what getName]/$pin"
        set net [output_net $what $pin]
      } else {
        set name [$what getName]
        if {[dict get $flops $name] ne ""} {
          set problem "$name is on chains [dict get $flops $name] and $chain"
          break
        }
        dict set flops $name $chain
        lappend members $name
        dict set clocks [clock_root $what] 1
        set net [output_net $what QN]
        if {$net eq "NULL"} {
          set net [output_net $what Q]
        }
      }
    }
    if {$problem eq "" && $net eq "NULL"} {
      set problem "the chain is open"
    }
    set wanted_pass [expr {$chain < 4 ? "u_lane$chain/scan_out_lane" : $chain < 8 ? "u_lane[expr {$chain - 4}]/scan_out_core" : ""}]
    if {$problem eq "" && $wanted_pass ne "" && $passes ne [list $wanted_pass]} {
      set problem "passes $passes, not $wanted_pass"
    }
    if {$problem eq "" && $chain >= 4 && [dict keys $clocks] ne {} && [dict keys $clocks] ne {core_clk}} {
      set problem "clocked by [dict keys $clocks]"
    }
    if {$problem eq "" && [llength $members] && [string match *stage1* [lindex $members end]]} {
      set problem "ends on the synchronizer stage [lindex $members end]"
    }
    if {$chain >= 4} {
      lappend lengths [llength $members]
    }
    report chain/$chain [expr {$problem eq ""}] \
      "[llength $members] flops at this level [expr {[llength $passes] ? "through $passes" : ""}] [expr {$problem eq "" ? "" : "($problem)"}]"
  }
  set loose [dict size [dict filter $flops value ""]]
  report chain_cover [expr {$loose == 0}] "$loose scan flops on no chain; core chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops at this level"

  # Hold the core chains within two flops of each other
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    report chain_balance [expr {$spread <= 2}] "the core chains differ by $spread flops at this level, at most 2 allowed"
  }
}

# Hold the flow's routing layers to the plan
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*set $name (\\S+)" $text -> value]} {
    return ""
  }
  return $value
}
proc highest {range} {
  if {![regexp {M(\d+)$} $range -> level]} {
    return 99
  }
  return $level
}
foreach {level file top_signal power_layer} [list top $::env(TOP_SETUP) 7 M9 lane $::env(LANE_SETUP) 5 M5] {
  set signal [setting $file signal_layers]
  set clock [setting $file clock_layers]
  set power [setting $file power_pin_layers]
  report layers/$level [expr {[highest $signal] <= $top_signal && [highest $clock] <= [highest $signal] && $power eq $power_layer}] \
    "signals on [expr {$signal eq "" ? "?" : $signal}], clocks on [expr {$clock eq "" ? "?" : $clock}], supply pins on [expr {$power eq "" ? "?" : $power}] (signals up to M$top_signal, supply pins on $power_layer)"
}

# Keep the partition's signal pins below the top's straps
set high_pins {}
foreach inst [lrange $lanes 0 0] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
          lappend high_pins "[$mterm getName] [$layer getName]"
        }
      }
    }
  }
}
report lane_pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] partition signal pins above M5 [lrange $high_pins 0 3]"

if {$failures} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
