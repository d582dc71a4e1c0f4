# Top outline, macros and pins of release 1.3, the 4.8 GS/s grade at lower power

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
set margin 1.08
set channel 15.12

proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Put a macro's lower edge on the M4 track grid, so that its pins lie on tracks
# Every macro pin here is on M4, whose tracks repeat every 48 nm from the die's origin.
proc on_track {y direction} {
  set track 0.048
  set steps [expr {$direction eq "up" ? ceil($y / $track - 1e-6) : floor($y / $track + 1e-6)}]
  return [format %.3f [expr {$steps * $track}]]
}

# Find macros by their master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Count what the L must hold at 52%
# Every flip-flop is counted as the scan flop that replaces it, and each partition at its full outline.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQNx1* [$master getName]]} {
      incr flop_count
    }
  }
}
set scan_area [expr {$cell_area + $flop_count * (1.35 - 1.08) * $row_height}]
set needed [expr {($scan_area + $macro_area) / 0.52}]

# Size the die so that the core L, the box less a notch of half its side, holds that area
# Solving (D - 2m)^2 - (D/2)^2 = A for the die side D; D snaps up to two rows, so the notch stays on the row grid.
set sized_die [expr {(4 * $margin + sqrt(4 * $margin * $margin + 3 * $needed)) / 1.5}]
set sized_die [expr {ceil($sized_die / (2 * $row_height)) * 2 * $row_height}]
puts [format "outline: the netlist asks for a die of %.2f um" $sized_die]

# Hold the outline that was frozen with the RTL
# The die no longer follows the netlist, so a larger netlist raises the utilization instead.
set die 205.74
if {$sized_die > $die} {
  puts [format "outline: the netlist would need %.2f um, above the frozen %.2f um" $sized_die $die]
}
set notch [expr {$die / 2}]
set core_side [expr {$die - 2 * $margin}]
set core_area [expr {$core_side * $core_side - $notch * $notch}]
puts [format "outline: cells %.1f um2 with scan flops (%d flops), macros %.1f um2" $scan_area $flop_count $macro_area]
puts [format "outline: die %.2f um square less a %.2f um notch, core L %.1f um2, utilization %.1f%%" \
  $die $notch $core_area [expr {100 * ($scan_area + $macro_area) / $core_area}]]

# Draw the L, with the notch at the northeast corner
set low $margin
set high [expr {$die - $margin}]
set corner [expr {$die - $notch}]
set inner [expr {$corner - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die 0 $die $corner $corner $corner $corner $die 0 $die] \
  -core_area [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep every cell and wire out of the notch
odb::dbBlockage_create $block [dbu $corner] [dbu $corner] [dbu $die] [dbu $die]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $corner] [dbu $corner] [dbu $die] [dbu $die]
  }
}

# Find the centroid of the core L
set box_area [expr {$core_side * $core_side}]
set notch_area [expr {$notch * $notch}]
set centroid [expr {($box_area * ($low + $core_side / 2) - $notch_area * ($high - $notch / 2)) / ($box_area - $notch_area)}]
puts [format "outline: centroid of the L at (%.2f, %.2f)" $centroid $centroid]

# Place the lane partitions on the west edge in lane order, with a gap for core_clk between lanes 1 and 2
# The gap sits at the centroid's height, so the clock trunk runs straight east to it.
set lanes [macros_of lane_receiver]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
# Keep a gap of at least two tracks between lanes for the top's wires
set lane_pitch [on_track [expr {$lane_height + 0.1}] up]
set clock_gap [on_track [expr {4 * $row_height}] up]
set y [on_track [expr {$centroid - $clock_gap / 2 - 2 * $lane_pitch}] up]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $low $y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  set y [expr {$y + $lane_pitch}]
  if {$lane eq [lindex $lanes 1]} {
    set gap_bottom $y
    set y [expr {$y + $clock_gap}]
  }
}
set lanes_top $y
set lanes_east [expr {$low + $lane_width}]
create_blockage -region [list $low $gap_bottom $lanes_east [expr {$gap_bottom + $clock_gap}]]

# Place the capture SRAMs on the south edge as two facing pairs, each pair around a shared pin channel
# Pins are on the macro's west side in R0, so the first of a pair is mirrored to face its twin.
set captures [macros_of fakeram_256x64]
set sram_width [microns [[[lindex $captures 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $captures 0] getMaster] getHeight]]
set pair_width [expr {2 * $sram_width + $channel}]
set south_middle [expr {($lanes_east + $high) / 2}]
set x [expr {$south_middle - $pair_width}]
set x [expr {$low + round(($x - $low) / $site_width) * $site_width}]
set captures_west $x
set captures_y [on_track $low up]
set channels {}
foreach {first second} $captures {
  place_macro -macro_name [$first getName] -location [list $x $captures_y] -orientation MY -exact
  lappend channels [list [expr {$x + $sram_width}] $low [expr {$x + $sram_width + $channel}] [expr {$low + $sram_height}]]
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name [$second getName] -location [list $x $captures_y] -orientation R0 -exact
  set x [expr {$x + $sram_width}]
}
set captures_east $x

# Place the filtered-error SRAM in the northwest corner, facing the coefficient store across a channel
set error_sram [lindex [macros_of fakeram7_256x32] 0]
set error_width [microns [[$error_sram getMaster] getWidth]]
set error_height [microns [[$error_sram getMaster] getHeight]]
place_macro -macro_name [$error_sram getName] -location [list $low [on_track [expr {$high - $error_height}] down]] -orientation MY -exact
set store_sram [lindex [macros_of fakeram7_128x64] 0]
set store_width [microns [[$store_sram getMaster] getWidth]]
set store_height [microns [[$store_sram getMaster] getHeight]]
set store_x [expr {$low + $error_width + $channel}]
place_macro -macro_name [$store_sram getName] -location [list $store_x [on_track [expr {$high - $store_height}] down]] -orientation R0 -exact
lappend channels [list [expr {$low + $error_width}] [expr {$high - $error_height}] $store_x $high]
foreach sram [concat $captures [list $error_sram $store_sram]] {
  $sram setPlacementStatus FIRM
}

# Hold the pin channels to half density, so their registers and hold buffers keep room to route
# The limit stops short of the macros' halos, where the taps at the row ends must stay legal.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 + 2.7}] $y1 [expr {$x2 - 2.7}] $y2] -max_density 50
}

# Place each lane's converter pins right beside the partition's own pins
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] > [dbu [expr {$low + 1}]]} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    place_pin -pin_name $port -layer M4 -location [list 0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -force_to_die_boundary
  }
}

# Place core_clk in the gap between lanes 1 and 2, and the core reset beside it
set gap_middle [expr {$gap_bottom + $clock_gap / 2}]
place_pin -pin_name core_clk -layer M4 -location [list 0 $gap_middle] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location [list 0 [expr {$gap_middle - 0.432}]] -force_to_die_boundary

# Give the other pins their edges
set store_east [expr {$store_x + $store_width}]
set_io_pin_constraint -pin_names [get_ports {cfg_*}] -region top:[expr {$store_east + 2}]-[expr {$corner - 2}]
set_io_pin_constraint -pin_names [get_ports {out_*}] -region right:[expr {$low + 2}]-[expr {$corner - 2}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:[expr {$lanes_east + 2}]-[expr {$captures_west - 2}]

# Save the regions of the plan for the utilization reports
source $::env(PROJECT_DIR)/scripts/region_utilization.tcl
odb::dbStringProperty_create $block core_area $core_area
save_region west_column [list $low $low $lanes_east $high]
save_region south_west [list $lanes_east $low $captures_west $corner]
save_region south_captures [list $captures_west $low $captures_east $corner]
save_region south_east [list $captures_east $low $high $corner]
save_region northwest [list $lanes_east $corner $inner $high]
report_region_utilization

# Put every pin where release 1.1 has it
# The pin placer orders pins by the placement it foresees, which the grade's netlist changes, so the
# grade takes release 1.1's pin plan and integration sees the same abstract.
source [file dirname [info script]]/pin_plan.tcl
