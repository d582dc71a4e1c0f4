# Scan flops and chains

# Swap every plain flip-flop for its scan twin
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

    # Keep the name, so that the register still pairs with the source
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for SDFHx1"

  # Put a scan mux before each flop with an asynchronous clear
  # No scan flop has a clear pin. These are the reset synchronizers' flops, whose clear test_mode holds off.
  set muxed 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set name [$inst getName]
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inverter]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    set enable_n [odb::dbNet_create $block ${name}_scan_enable_n]
    set mux_out [odb::dbNet_create $block ${name}_scan_d]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $enable_n
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $enable_n
    [$mux findITerm B2] connect $data_net
    [$mux findITerm Y] connect $mux_out
    $data disconnect
    $data connect $mux_out
    incr muxed
  }
  puts "scan: $muxed flip-flops with a clear get a scan mux"
}

# Find the pin that takes a flop's scan data
proc scan_input_of {flop} {
  if {[$flop findITerm SI] ne "NULL"} {
    return [$flop getName]/SI
  }
  set mux [[ord::get_db_block] findInst [$flop getName]_scan_mux]
  if {$mux ne "NULL"} {
    return [$mux getName]/A2
  }
  return ""
}

# Find the net on a pin or port, making one if it has none
proc scan_net_of {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set term [$block findBTerm $name]
  } else {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    error "scan: no pin or port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[regsub -all {[^A-Za-z0-9]} $name _]"]
    $term connect $net
  }
  return $net
}

# Drive an input pin from a net, dropping what drove it before
proc scan_connect {net pin} {
  set block [ord::get_db_block]
  set term [$block findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

# Drive an output port from a net; the tie logic that held it low goes
proc scan_drive_port {net port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  scan_remove_dead $old
}

# Remove a net that nothing reads, and the cells that only drove it
proc scan_remove_dead {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $input
  }
}

# Order flops west to east inside horizontal strips of equal count
proc scan_strips {flops count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -real -index 2 $placed]
  set strips {}
  set total [llength $placed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [lsort -real -index 1 [lrange $placed $first $last]]
    set sum 0.0
    foreach item $strip { set sum [expr {$sum + [lindex $item 2]}] }
    set mean [expr {[llength $strip] ? $sum / [llength $strip] : 0.0}]
    lappend strips [list $mean [lmap item $strip {lindex $item 0}]]
  }
  return $strips
}

# Locate a pin or port, to match chains to strips
proc scan_pin_y {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[[$block findITerm $name] getInst] getBBox]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Keep a chain from ending on the first stage of a synchronizer
proc scan_safe_tail {flops} {
  set last [lindex $flops end]
  if {[string match *stage1* [$last getName]] && [llength $flops] > 1} {
    set flops [linsert [lrange $flops 0 end-1] 0 $last]
  }
  return $flops
}

# Stitch the chains of each clock domain by location
# Each domain entry gives a clock and its chains as {scan_in head scan_out}, where head is the pin
# that feeds the chain's first flop (empty: the scan_in port itself).
proc stitch_scan_chains {domains passes} {
  set block [ord::get_db_block]

  # Join the chains that pass through partitions
  foreach {from to} $passes {
    if {[string first / $to] < 0} {
      scan_drive_port [scan_net_of $from] $to
    } else {
      scan_connect [scan_net_of $from] $to
    }
  }

  foreach {clock chains} $domains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[scan_input_of $inst] ne ""} {
        lappend flops $inst
      }
    }
    set strips [scan_strips $flops [llength $chains]]
    puts "scan: $clock has [llength $flops] scan flops on [llength $chains] chains"

    # Give chains that start at a partition the strip nearest to it, the others the rest in order
    set taken {}
    set order {}
    foreach chain $chains {
      lassign $chain scan_in head scan_out
      if {$head eq ""} {
        continue
      }
      set want [scan_pin_y $head]
      set best -1
      set best_distance 1e30
      for {set i 0} {$i < [llength $strips]} {incr i} {
        set distance [expr {abs([lindex $strips $i 0] - $want)}]
        if {$i ni $taken && $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend taken $best
      lappend order [list $chain [scan_safe_tail [lindex $strips $best 1]]]
    }
    set next 0
    foreach chain $chains {
      if {[lindex $chain 1] ne ""} {
        continue
      }
      while {$next in $taken} {
        incr next
      }
      lappend taken $next
      lappend order [list $chain [scan_safe_tail [lindex $strips $next 1]]]
    }

    # Connect scan_in, the flops in turn and scan_out
    foreach item $order {
      lassign $item chain chain_flops
      lassign $chain scan_in head scan_out
      set previous [scan_net_of [expr {$head eq "" ? $scan_in : $head}]]
      foreach flop $chain_flops {
        scan_connect $previous [scan_input_of $flop]
        set previous [scan_net_of [$flop getName]/QN]
      }
      scan_drive_port $previous $scan_out
      puts "scan: chain $scan_out, [llength $chain_flops] flops from [expr {$head eq "" ? $scan_in : $head}] to [[lindex $chain_flops end] getName]"
    }
  }
}
