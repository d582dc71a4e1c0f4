# Bad spare-cell databases

# Take the source, the case and the output folder
set cases {flop_threshold gate_input cluster_removed chain_short used_unlisted unused_input}
foreach name {LEVEL_DB BAD_DIR BAD_CASE} {
  if {![info exists ::env($name)]} {
    puts "spare_bad_inputs: FAIL give $name"
    exit 1
  }
}
set case $::env(BAD_CASE)
if {$case ni $cases} {
  puts "spare_bad_inputs: FAIL unknown case $case, not one of $cases"
  exit 1
}
if {$case in {used_unlisted unused_input}} {
  if {![info exists ::env(SPARE_USED)] || ![file readable $::env(SPARE_USED)]} {
    puts "spare_bad_inputs: FAIL $case needs the list of used spares as SPARE_USED"
    exit 1
  }
  set channel [open $::env(SPARE_USED)]
  set used_lines [split [string trimright [read $channel] \n] \n]
  close $channel
}
read_db $::env(LEVEL_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_flop0$} [$inst getName]]} {
      lappend flops $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

switch $case {
  flop_threshold {
    # Raise one spare flop's threshold
    set target ""
    foreach flop [spare_flops] {
      if {[[$flop getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
        set target $flop
        break
      }
    }
    if {$target eq ""} {
      puts "spare_bad_inputs: FAIL no spare flop at SDFHx1_ASAP7_75t_L to swap"
      exit 1
    }
    set mark [$target isDoNotTouch]
    $target setDoNotTouch 0
    $target swapMaster [$db findMaster SDFHx1_ASAP7_75t_R]
    $target setDoNotTouch $mark
    puts "spare_bad_inputs: [$target getName] swapped to SDFHx1_ASAP7_75t_R"
  }
  gate_input {
    # Move one NAND2 input from the tie-high to the tie-low
    # The database refuses to reconnect a dont_touch cell or net, so the marks are lifted and put back.
    set gate [$block findInst spare_00_nand0]
    set low [$block findNet spare_00_lo]
    if {$gate eq "NULL" || $low eq "NULL"} {
      puts "spare_bad_inputs: FAIL no spare_00_nand0 or spare_00_lo"
      exit 1
    }
    set pin [$gate findITerm A]
    set high [$pin getNet]
    foreach object [list $gate $low $high] {
      $object setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $low
    foreach object [list $gate $low $high] {
      $object setDoNotTouch 1
    }
    puts "spare_bad_inputs: spare_00_nand0/A moved from [$high getName] to [$low getName]"
  }
  cluster_removed {
    # Remove the cells of the first cluster that stands in a pin channel
    set property [odb::dbStringProperty_find $block spare_clusters]
    if {$property eq "NULL" || ![regexp -line {^(spare_[0-9]+) \S+ \S+ \S+ \{channel of} [$property getValue] -> cluster]} {
      puts "spare_bad_inputs: FAIL no pin-channel cluster listed"
      exit 1
    }
    foreach net [list [$block findNet ${cluster}_hi] [$block findNet ${cluster}_lo]] {
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match ${cluster}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "spare_bad_inputs: $removed cells of $cluster removed"
  }
  chain_short {
    # Take three flops in a row off one chain
    # Each flop's scan output loads move to its scan input's net, and its scan input is left open,
    # which leaves that chain three flops shorter than the others. The first flop is the first by name whose scan input comes straight
    # from another flop.
    set net ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      set input [$inst findITerm SI]
      if {$input eq "NULL" || [$inst isDoNotTouch] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"} {
          set net [$input getNet]
        }
      }
      if {$net ne ""} {
        break
      }
    }
    set removed {}
    while {$net ne "" && [llength $removed] < 3} {
      set flop ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && ![[$iterm getInst] isDoNotTouch]} {
          set flop [$iterm getInst]
        }
      }
      if {$flop eq ""} {
        break
      }
      set output [[$flop findITerm QN] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      foreach port [$output getBTerms] {
        $port disconnect
        $port connect $net
      }
      [$flop findITerm SI] disconnect
      lappend removed [$flop getName]
    }
    if {[llength $removed] < 3} {
      puts "spare_bad_inputs: FAIL found [llength $removed] flops in a row to take off a chain, not 3"
      exit 1
    }
    puts "spare_bad_inputs: [join $removed {, }] taken off their chain"
  }
  used_unlisted {
    # Leave the first used flop out of a copy of the list
    # The flop keeps its clock and chain, so only its data and its extra loads show that it is in use.
    set index [lsearch -regexp [lrange $used_lines 1 end] {^spare_[0-9]+_flop0 }]
    if {$index < 0} {
      puts "spare_bad_inputs: FAIL the list of used spares names no flop"
      exit 1
    }
    set dropped [lindex $used_lines [expr {$index + 1}]]
    set used_lines [lreplace $used_lines [expr {$index + 1}] [expr {$index + 1}]]
    file mkdir $::env(BAD_DIR)
    set list_file [file join $::env(BAD_DIR) spare_$case.txt]
    set channel [open $list_file w]
    puts $channel [join $used_lines \n]
    close $channel
    puts "spare_bad_inputs: [lindex [regexp -all -inline {\S+} $dropped] 0] left out of $list_file"
    exit 0
  }
  unused_input {
    # Move an input of an unused spare onto a net of the fix
    # The spare is taken from the cluster of the first used gate, and its input goes to that gate's output
    # net, as a fix that wired one spare more than it listed would leave it.
    set listed {}
    set target ""
    foreach line [lrange $used_lines 1 end] {
      set fields [regexp -all -inline {\S+} $line]
      lappend listed [lindex $fields 0]
      if {$target eq "" && ![string match *_flop0 [lindex $fields 0]]} {
        foreach pair [lrange $fields 4 end] {
          if {[regexp {^Y=(\S+)$} $pair -> net]} {
            set cluster [lindex $fields 1]
            set target [$block findNet $net]
          }
        }
      }
    }
    if {$target eq "" || $target eq "NULL"} {
      puts "spare_bad_inputs: FAIL no used gate with an output net in the list"
      exit 1
    }
    set gate ""
    foreach function {nand0 nand1 nor0 nor1 inv0 inv1 buf0 xor0} {
      set inst [$block findInst ${cluster}_$function]
      if {$inst ne "NULL" && "${cluster}_$function" ni $listed} {
        set gate $inst
        break
      }
    }
    if {$gate eq ""} {
      puts "spare_bad_inputs: FAIL no unused gate left in $cluster"
      exit 1
    }
    set pin [$gate findITerm A]
    set tie [$pin getNet]
    if {$tie eq "NULL"} {
      puts "spare_bad_inputs: FAIL [$gate getName]/A is on no net"
      exit 1
    }
    set marks [lmap object [list $gate $tie $target] {$object isDoNotTouch}]
    foreach object [list $gate $tie $target] {
      $object setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $target
    foreach object [list $gate $tie $target] mark $marks {
      $object setDoNotTouch $mark
    }
    puts "spare_bad_inputs: [$gate getName]/A moved from [$tie getName] to [$target getName]"
  }
}

# Write the copy
file mkdir $::env(BAD_DIR)
set output [file join $::env(BAD_DIR) spare_$case.odb]
write_db $output
puts "spare_bad_inputs: wrote $output"
