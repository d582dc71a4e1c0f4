# Spare-cell clusters

# Cluster contents: name, master and the tie that holds each input
# Inputs of NAND2 and AOI22 go to the tie-high, all others to the tie-low, so that no spare output
# switches.
set spare_cells {
  inv0  INVx2_ASAP7_75t_L   lo
  inv1  INVx2_ASAP7_75t_L   lo
  buf0  BUFx2_ASAP7_75t_L   lo
  nand0 NAND2x1_ASAP7_75t_L hi
  nand1 NAND2x1_ASAP7_75t_L hi
  nor0  NOR2x1_ASAP7_75t_L  lo
  nor1  NOR2x1_ASAP7_75t_L  lo
  aoi0  AOI22x1_ASAP7_75t_L hi
  oai0  OAI22x1_ASAP7_75t_L lo
  xor0  XOR2x1_ASAP7_75t_L  lo
}
set spare_fast_cells {
  sinv0  INVx2_ASAP7_75t_SL   lo
  snand0 NAND2x2_ASAP7_75t_SL hi
  snor0  NOR2x2_ASAP7_75t_SL  lo
}
set spare_flop SDFHx1_ASAP7_75t_L

proc spare_dbu {microns} {
  return [expr {round($microns * 1000)}]
}

# Collect the free stretches of every row
# The rows were cut around every macro and its halo when the taps went in. The taps, the row-end
# cells and the keep-outs are taken out, so that a cluster placed on a free stretch is legal as it
# stands.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set ::spare_free [dict create]
  set ::spare_orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::spare_orient [$box yMin] [$row getOrient]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Take a box out of the free stretches of the rows it crosses
proc spare_take {x1 y1 x2 y2} {
  dict for {y stretches} $::spare_free {
    if {$y >= $y2 || $y + 270 <= $y1} {
      continue
    }
    set kept {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$b <= $x1 || $a >= $x2} {
        lappend kept $stretch
        continue
      }
      if {$a < $x1} {
        lappend kept [list $a $x1]
      }
      if {$b > $x2} {
        lappend kept [list $x2 $b]
      }
    }
    dict set ::spare_free $y $kept
  }
}

# Leave a cluster out of the partial blockages that hold the pin channels to half density
# A held cell may not lie under a placement blockage, so each blockage that a cluster overlaps is
# split into the parts around the cluster, at the same density.
proc spare_clear_blockages {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    set box [$blockage getBBox]
    if {[$blockage isSoft] || $density == 0 || [$box xMin] >= $x2 || [$box xMax] <= $x1
        || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
      continue
    }
    set bx1 [$box xMin]
    set by1 [$box yMin]
    set bx2 [$box xMax]
    set by2 [$box yMax]
    odb::dbBlockage_destroy $blockage
    set parts [list \
      [list $bx1 $by1 $bx2 [expr {min($y1, $by2)}]] \
      [list $bx1 [expr {max($y2, $by1)}] $bx2 $by2] \
      [list $bx1 [expr {max($y1, $by1)}] [expr {min($x1, $bx2)}] [expr {min($y2, $by2)}]] \
      [list [expr {max($x2, $bx1)}] [expr {max($y1, $by1)}] $bx2 [expr {min($y2, $by2)}]]]
    foreach part $parts {
      lassign $part px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        set piece [odb::dbBlockage_create $block $px1 $py1 $px2 $py2]
        $piece setMaxDensity $density
      }
    }
  }
}

# Find the stretches that two rows share
proc spare_shared {lower upper} {
  set shared {}
  foreach first $lower {
    lassign $first a1 b1
    foreach second $upper {
      lassign $second a2 b2
      set a [expr {max($a1, $a2)}]
      set b [expr {min($b1, $b2)}]
      if {$b > $a} {
        lappend shared [list $a $b]
      }
    }
  }
  return $shared
}

# Find the pin channels between facing macros
# A channel is a gap of under 25 um between two macros that share more than 10 um of height. Its
# closed end is the one on the core edge.
proc spare_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set channels {}
  foreach west $macros {
    set a [$west getBBox]
    foreach east $macros {
      set b [$east getBBox]
      set gap [expr {[$b xMin] - [$a xMax]}]
      set bottom [expr {max([$a yMin], [$b yMin])}]
      set top [expr {min([$a yMax], [$b yMax])}]
      if {$gap < [spare_dbu 1] || $gap > [spare_dbu 25] || $top - $bottom < [spare_dbu 10]} {
        continue
      }
      set x [expr {([$a xMax] + [$b xMin]) / 2}]
      if {$bottom - [$core yMin] < [spare_dbu 1]} {
        lappend channels [list [$west getName] [$east getName] $x [$core yMin] south]
      } elseif {[$core yMax] - $top < [spare_dbu 1]} {
        lappend channels [list [$west getName] [$east getName] $x [$core yMax] north]
      }
    }
  }
  return $channels
}

# Find the cells of the correction pipeline
# These are its registers and every logic cell that feeds one of them without a register between.
proc spare_correction_cells {} {
  set block [ord::get_db_block]
  set found [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {[string match u_correction.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      dict set found [$inst getName] 1
      lappend work $inst
    }
  }
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [dict exists $found [$source getName]] || [$master isBlock]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
          continue
        }
        dict set found [$source getName] 1
        lappend work $source
      }
    }
  }
  return $found
}

# Give the centre of every placed standard cell, with the correction pipeline's flagged
proc spare_cell_centres {correction} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [dict exists $correction [$inst getName]]]
  }
  return $centres
}

# Find the nearest point of a staggered grid
# Grid rows are a pitch apart and points twice the pitch apart along a row, offset by one pitch on odd
# rows, so every place lies within one pitch of a point in x plus y.
proc spare_grid_point {x y x0 y0 pitch} {
  set best {}
  set best_distance 1e30
  set row [expr {int(floor(double($y - $y0) / $pitch))}]
  foreach k [list $row [expr {$row + 1}]] {
    set offset [expr {($k % 2) * $pitch}]
    set column [expr {int(floor(double($x - $x0 - $offset) / (2 * $pitch)))}]
    foreach m [list $column [expr {$column + 1}]] {
      set px [expr {$x0 + $offset + $m * 2 * $pitch}]
      set py [expr {$y0 + $k * $pitch}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Keep a set of points in bins for reach queries
proc spare_bin_key {x y} {
  return "[expr {int(floor($x / 12000.0))}],[expr {int(floor($y / 12000.0))}]"
}

proc spare_add_point {point} {
  lassign $point x y
  dict lappend ::spare_bins [spare_bin_key $x $y] $point
}

proc spare_nearest {x y reach} {
  set rings [expr {int(ceil($reach / 12000.0))}]
  set bx [expr {int(floor($x / 12000.0))}]
  set by [expr {int(floor($y / 12000.0))}]
  set best 1e30
  for {set i [expr {$bx - $rings}]} {$i <= $bx + $rings} {incr i} {
    for {set j [expr {$by - $rings}]} {$j <= $by + $rings} {incr j} {
      if {![dict exists $::spare_bins "$i,$j"]} {
        continue
      }
      foreach point [dict get $::spare_bins "$i,$j"] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}

# Move a point to the nearest place on the free rows where a cluster fits
# A cluster takes two adjacent rows over its width, on the site grid.
proc spare_snap {x y width} {
  set best {}
  set best_distance 1e30
  dict for {row_y stretches} $::spare_free {
    set upper_y [expr {$row_y + 270}]
    if {![dict exists $::spare_free $upper_y] || abs($upper_y - $y) > $best_distance} {
      continue
    }
    foreach stretch [spare_shared $stretches [dict get $::spare_free $upper_y]] {
      lassign $stretch a b
      set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set left [expr {($left / 54) * 54}]
      if {$left < $a} {
        incr left 54
      }
      if {$left + $width > $b} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs($upper_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $left $row_y [dict get $::spare_orient $row_y] [dict get $::spare_orient $upper_y]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Place one cluster's cells along two rows and wire its ties, clock and scan enable
proc spare_build {index place fast} {
  global spare_cells spare_fast_cells spare_flop
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $place left lower_y lower_orient upper_orient
  set prefix [format spare_%02d $index]

  set high [odb::dbNet_create $block ${prefix}_hi]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set lower [list flop0 $spare_flop lo tiehi TIEHIx1_ASAP7_75t_L {} tielo TIELOx1_ASAP7_75t_L {} {*}[lrange $spare_cells 0 17]]
  set upper [lrange $spare_cells 18 end]
  if {$fast} {
    lappend upper {*}$spare_fast_cells
  }
  set created {}
  foreach {cells y orient} [list $lower $lower_y $lower_orient $upper [expr {$lower_y + 270}] $upper_orient] {
    set x $left
    foreach {name master_name tie} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      lappend created $inst $tie
    }
  }

  # Hold every input on its tie; the flop takes the core clock and scan enable as well
  set core_clock [[$block findBTerm core_clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach {inst tie} $created {
    set master_name [[$inst getMaster] getName]
    if {[string match TIEHI* $master_name]} {
      [$inst findITerm H] connect $high
      $inst setDoNotTouch 1
      continue
    }
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
      continue
    }
    if {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $core_clock
      [$inst findITerm SE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "hi" ? $high : $low}]
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net [list $high $low] {
    $net setDoNotTouch 1
  }
  return [expr {[llength $created] / 2}]
}

# Mark or free the spare flops
# The tree builder stops on a dont_touch flop, so they are free while the tree is built.
proc set_spare_flops_dont_touch {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_flop0$} [$inst getName]]} {
      $inst setDoNotTouch $value
      incr count
    }
  }
  puts "spares: $count spare flops [expr {$value ? "marked" : "freed of"} ] dont_touch"
}

# Insert the clusters on the grids and in the channels
proc insert_spare_clusters {} {
  global spare_pitch spare_fast_pitch spare_fast_margin spare_reach spare_fast_reach spare_cells spare_fast_cells spare_flop
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  spare_free_rows
  set db [ord::get_db]
  set width 0
  foreach {name master_name tie} [concat [list flop0 $spare_flop lo tiehi TIEHIx1_ASAP7_75t_L {} tielo TIELOx1_ASAP7_75t_L {}] [lrange $spare_cells 0 17]] {
    incr width [[$db findMaster $master_name] getWidth]
  }

  set correction [spare_correction_cells]
  set centres [spare_cell_centres $correction]
  puts "spares: [llength $centres] placed standard cells, [dict size $correction] of them in the correction pipeline"

  # Take the fine grid's points nearest to a correction cell, or to a place beside one
  # Repair puts buffers on the pipeline's nets after the clusters stand, so the points nearest to the
  # places a margin away in x and in y are taken as well.
  set fine [dict create]
  foreach centre $centres {
    lassign $centre x y is_correction
    if {!$is_correction} {
      continue
    }
    foreach {dx dy} [list 0 0 $spare_fast_margin 0 -$spare_fast_margin 0 0 $spare_fast_margin 0 -$spare_fast_margin] {
      dict set fine [spare_grid_point [expr {$x + $dx}] [expr {$y + $dy}] $x0 $y0 $spare_fast_pitch] 1
    }
  }

  # Take the coarse grid's points nearest to the cells that no fine point reaches
  set ::spare_bins [dict create]
  foreach point [dict keys $fine] {
    spare_add_point $point
  }
  set coarse [dict create]
  foreach centre $centres {
    lassign $centre x y
    if {[spare_nearest $x $y $spare_pitch] > $spare_pitch} {
      set point [spare_grid_point $x $y $x0 $y0 $spare_pitch]
      if {![dict exists $fine $point]} {
        dict set coarse $point 1
      }
    }
  }
  puts "spares: [dict size $fine] points of the [expr {$spare_fast_pitch / 1000.0}] um grid reach the correction pipeline,\
    [dict size $coarse] of the [expr {$spare_pitch / 1000.0}] um grid the other cells"

  # Put one cluster at the closed end of every pin channel
  set wanted {}
  foreach channel [spare_channels] {
    lassign $channel west east x edge side
    set y [expr {$side eq "south" ? $edge + 540 : $edge - 540}]
    lappend wanted [list $x $y 0 "channel of $west and $east, $side end"]
  }
  puts "spares: [llength $wanted] pin channels with a closed end"
  foreach point [dict keys $fine] {
    lappend wanted [list {*}$point 1 "fine grid"]
  }
  foreach point [dict keys $coarse] {
    lappend wanted [list {*}$point 0 "coarse grid"]
  }

  # Move every point onto free rows
  set ::spare_bins [dict create]
  set places {}
  set moved 0
  foreach item $wanted {
    lassign $item x y fast reason
    set place [spare_snap $x $y $width]
    if {$place eq ""} {
      puts "spares: FAIL no free rows for the cluster at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
      exit 1
    }
    lassign $place left row_y
    spare_take $left $row_y [expr {$left + $width}] [expr {$row_y + 540}]
    set cx [expr {$left + $width / 2}]
    set cy [expr {$row_y + 270}]
    if {abs($cx - $x) + abs($cy - $y) > 1000} {
      incr moved
    }
    lappend places [list $cx $cy $fast $place $reason]
    spare_add_point [list $cx $cy]
  }
  puts "spares: [llength $places] clusters, $moved of them moved by more than 1 um to free rows"

  # Add a cluster beside any cell that the moved points left beyond the inner reach
  set added 0
  foreach centre $centres {
    lassign $centre x y is_correction
    set reach [expr {$is_correction ? $spare_fast_reach : $spare_reach}]
    if {[spare_nearest $x $y $reach] <= $reach} {
      continue
    }
    set place [spare_snap $x $y $width]
    if {$place eq ""} {
      puts "spares: FAIL no free rows for a cluster beside the cell at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
      exit 1
    }
    lassign $place left row_y
    spare_take $left $row_y [expr {$left + $width}] [expr {$row_y + 540}]
    set cx [expr {$left + $width / 2}]
    set cy [expr {$row_y + 270}]
    lappend places [list $cx $cy $is_correction $place "beside a cell beyond reach"]
    spare_add_point [list $cx $cy]
    incr added
  }
  puts "spares: $added clusters added beside cells that the grid points on free rows left beyond reach"

  # Build the clusters in order of place
  set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
  set index 0
  set cells 0
  set fast_clusters 0
  set plan {}
  foreach item $places {
    lassign $item cx cy fast place reason
    incr cells [spare_build $index $place $fast]
    lassign $place left row_y
    spare_clear_blockages $left $row_y [expr {$left + $width}] [expr {$row_y + 540}]
    incr fast_clusters $fast
    lappend plan [format "spare_%02d %s %d %d {%s}" $index [expr {$fast ? "fast" : "plain"}] $cx $cy $reason]
    incr index
  }
  odb::dbStringProperty_create $block spare_clusters [join $plan \n]
  global_connect
  puts "spares: inserted $index clusters ($fast_clusters with the SLVT gates) of $cells cells"
}
