# ECO bookkeeping

# Print the worst setup and hold slack of every scene
proc report_eco_slack {when} {
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    set figures {}
    foreach {side delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      lappend figures "$side $slack ps"
    }
    puts "eco: $when, $name: [join $figures {, }]"
  }
}

# List every cell with its master, location and nets, fillers aside
proc cell_placements {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# Find the cells that repair added, resized, moved or connected anew
proc edited_cells {before} {
  set edited {}
  dict for {name placement} [cell_placements] {
    if {![dict exists $before $name] || [dict get $before $name] ne $placement} {
      lappend edited $name
    }
  }
  return $edited
}

# Find the nets that cells removed by repair were on
proc nets_of_removed {before} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name placement} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend nets {*}[lindex $placement end]
    }
  }
  return [lsort -unique $nets]
}

# Hold every other placed cell where it stands
# Only cells of standard height take part, so macros and their fixed status stay as they are.
proc lock_cells_except {edited} {
  set ::eco_locked {}
  set free [dict create]
  foreach name $edited {
    dict set free $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

proc unlock_cells {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco_locked {}
}

# Remove the wires of every net on an edited cell, so that the router draws them again
proc unwire_nets_of {edited extra_nets} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach name $edited {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Say what the round changed, or that it changed nothing
proc report_eco_change {edited touched} {
  if {[llength $edited] == 0 && $touched == 0} {
    puts "eco: no cell added, resized or moved; the routed design is unchanged"
  } else {
    puts "eco: [llength $edited] cells added, resized, moved or connected anew, $touched nets routed again"
  }
}
