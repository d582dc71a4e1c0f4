# Utilization by region

# Regions are kept on the block as properties named region:NAME, each a box in microns.
proc save_region {name box} {
  odb::dbStringProperty_create [ord::get_db_block] region:$name $box
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Report the area that cells and macros take in each region, and over the whole core
proc report_region_utilization {} {
  set block [ord::get_db_block]
  set regions {}
  foreach property [odb::dbProperty_getProperties $block] {
    if {[string match region:* [$property getName]]} {
      lappend regions [string range [$property getName] 7 end] [$property getValue]
    }
  }
  if {[llength $regions] == 0} {
    error "region utilization: the floorplan saved no regions"
  }

  # Gather every instance's box, fill cells aside
  set boxes {}
  set total_cells 0.0
  set total_macros 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set total_macros [expr {$total_macros + $area}]
    } else {
      set total_cells [expr {$total_cells + $area}]
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]] [$master isBlock]
  }

  # Sum the overlap with each region
  puts [format "%-22s %10s %10s %10s %8s" region area_um2 cells_um2 macros_um2 util_%]
  foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set cells 0.0
    set macros 0.0
    foreach {box is_macro} $boxes {
      set shared [overlap $box $region]
      if {$is_macro} {
        set macros [expr {$macros + $shared}]
      } else {
        set cells [expr {$cells + $shared}]
      }
    }
    puts [format "%-22s %10.1f %10.1f %10.1f %8.1f" $name $region_area $cells $macros \
      [expr {100.0 * ($cells + $macros) / $region_area}]]
  }

  # Take the core's area from the floorplan, which knows the L
  set core_property [odb::dbStringProperty_find $block core_area]
  if {$core_property eq "NULL"} {
    error "region utilization: the floorplan saved no core area"
  }
  set core_area [$core_property getValue]
  puts [format "core L: %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%, %d unplaced" \
    $core_area $total_cells $total_macros [expr {100.0 * ($total_cells + $total_macros) / $core_area}] $unplaced]
}
