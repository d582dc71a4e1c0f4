# Spare-cell inventory

# Read the database
if {![info exists ::env(LEVEL_DB)] || ![file exists $::env(LEVEL_DB)]} {
  puts "spare_inventory: FAIL no database, give it as LEVEL_DB"
  puts "spare_inventory: FAIL"
  exit 1
}
set database $::env(LEVEL_DB)
read_db $database
set block [ord::get_db_block]

# Choose the stage's rules
# Spare flops become dont_touch only once the clock tree is built, so a placed database is held to
# every rule but that one. Any other database gets the full check unless SPARE_STAGE says otherwise.
if {[info exists ::env(SPARE_STAGE)]} {
  set stage $::env(SPARE_STAGE)
} elseif {[regexp {^[234]_} [file tail $database]]} {
  set stage place
} else {
  set stage full
}
if {$stage ni {place full}} {
  puts "spare_inventory: FAIL unknown stage $stage, give SPARE_STAGE as place or full"
  puts "spare_inventory: FAIL"
  exit 1
}
puts "spare_inventory: [$block getName] from $database, $stage rules"
if {$stage eq "place"} {
  puts "spare_inventory: NOTE placed stage, so spare flops need not be dont_touch nor have a clock tree cell before them"
}

# Cluster contents by function: master and the tie that holds its inputs
set plain_cells {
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
  flop0 SDFHx1_ASAP7_75t_L  flop
  tiehi TIEHIx1_ASAP7_75t_L tie
  tielo TIELOx1_ASAP7_75t_L tie
}
set fast_cells {
  sinv0  INVx2_ASAP7_75t_SL   lo
  snand0 NAND2x2_ASAP7_75t_SL hi
  snor0  NOR2x2_ASAP7_75t_SL  lo
}
set functions [dict create]
foreach {function master tie} [concat $plain_cells $fast_cells] {
  dict set functions $function [list $master $tie]
}

# Keep failures by group, listing the first few of each
set faults [dict create]
proc fault {group text} {
  global faults
  dict incr faults $group
  if {[dict get $faults $group] <= 10} {
    puts "spare_inventory: FAIL $group $text"
  }
}

# Give a group's verdict once its items are checked
proc verdict {group text} {
  global faults
  if {[dict exists $faults $group]} {
    set count [dict get $faults $group]
    puts "spare_inventory: FAIL $group $count [expr {$count == 1 ? "fault" : "faults"}][expr {$count > 10 ? ", the first 10 listed" : ""}]; $text"
  } else {
    puts "spare_inventory: PASS $group $text"
  }
}

proc um {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc threshold_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

# Read the planned clusters
set property [odb::dbStringProperty_find $block spare_clusters]
set clusters [dict create]
if {$property eq "NULL"} {
  fault property "the block has no spare_clusters property"
} else {
  set number 0
  foreach line [split [$property getValue] \n] {
    if {![regexp {^(spare_([0-9]{2,})) (plain|fast) (-?[0-9]+) (-?[0-9]+) \{(.*)\}$} $line -> name index kind cx cy reason]} {
      fault property "unparsed line \"$line\""
      continue
    }
    if {$name ne [format spare_%02d $number]} {
      fault property "$name stands where spare_[format %02d $number] was due"
    }
    set number [expr {[scan $index %d] + 1}]
    if {[dict exists $clusters $name]} {
      fault property "$name is listed twice"
      continue
    }
    dict set clusters $name [dict create kind $kind cx $cx cy $cy reason $reason cells [dict create]]
  }
  if {[dict size $clusters] == 0} {
    fault property "the spare_clusters property lists no cluster"
  }
}
verdict property "[dict size $clusters] clusters listed"

# Collect the spare instances by cluster and function
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^(spare_[0-9]{2,})_([a-z0-9]+)$} [$inst getName] -> cluster function]
      || ![dict exists $clusters $cluster] || ![dict exists $functions $function]} {
    fault clusters "[$inst getName] ([[$inst getMaster] getName]) belongs to no listed cluster or function"
    continue
  }
  dict set clusters $cluster cells $function $inst
}

# Read the list of used spares, when one is given
# After a header line, each line gives a spare, its cluster, master and role, then pin=net pairs.
set used [dict create]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    puts "spare_inventory: FAIL no list of used spares at $used_file"
    puts "spare_inventory: FAIL"
    exit 1
  }
  set channel [open $used_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  puts "spare_inventory: list of used spares from $used_file"
  if {![string match #* [lindex $lines 0]]} {
    fault used_list "the list has no header line"
  }
  foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5 || [string match #* $line]} {
      fault used_list "unparsed line \"$line\""
      continue
    }
    lassign $fields name cluster master role
    set pins [dict create]
    foreach pair [lrange $fields 4 end] {
      if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net] || [dict exists $pins $pin]} {
        fault used_list "$name: unparsed or repeated pin \"$pair\""
        continue
      }
      dict set pins $pin $net
    }
    if {[dict exists $used $name]} {
      fault used_list "$name is listed twice"
      continue
    }
    if {![regexp {^(spare_[0-9]{2,})_([a-z0-9]+)$} $name -> prefix function]
        || ![dict exists $clusters $prefix cells $function]} {
      fault used_list "$name is no spare of a listed cluster in the database"
      continue
    }
    if {$cluster ne $prefix} {
      fault used_list "$name is listed in $cluster, not $prefix"
    }
    if {[lindex [dict get $functions $function] 1] eq "tie"} {
      fault used_list "$name is a tie, which holds its cluster's spares and is not one to use"
      continue
    }
    set inst [dict get $clusters $prefix cells $function]
    if {[[$inst getMaster] getName] ne $master} {
      fault used_list "$name is listed as $master but is [[$inst getMaster] getName]"
    }
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        fault used_list "$name has no signal pin $pin"
      }
    }
    dict set used $name [dict create cluster $prefix function $function role $role pins $pins inst $inst]
  }
  verdict used_list "[dict size $used] spares listed as used"
}

# Check each listed spare on its listed nets and no other
# A listed gate must drive a net and a listed flop's D must be off its tie-low, or the spare is not in use.
dict for {name entry} $used {
  set inst [dict get $entry inst]
  set pins [dict get $entry pins]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $pins $pin]} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [dict get $pins $pin]} {
        fault used_pins "$name/$pin is on [net_name $iterm], not the listed [dict get $pins $pin]"
      }
    } elseif {[$iterm getNet] ne "NULL"} {
      fault used_pins "$name/$pin is on [net_name $iterm], which the list does not give"
    }
  }
  if {[dict get $entry function] eq "flop0"} {
    set data [$inst findITerm D]
    set cells [dict get $clusters [dict get $entry cluster] cells]
    set low [expr {[dict exists $cells tielo] && [[dict get $cells tielo] findITerm L] ne "NULL" ? [[[dict get $cells tielo] findITerm L] getNet] : "NULL"}]
    if {$data ne "NULL" && ([$data getNet] eq "NULL" || [$data getNet] eq $low)} {
      fault used_pins "$name is listed but its D is on [net_name $data]"
    }
  } elseif {![llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]]} {
    fault used_pins "$name is listed but its output drives no net"
  }
}
if {$used_file ne ""} {
  verdict used_pins "every listed spare on exactly its listed nets"
}

# Check every cluster complete, and count its cells
set kinds {plain 0 fast 0}
set complete 0
foreach {cluster entry} $clusters {
  set kind [dict get $entry kind]
  dict incr kinds $kind
  set wanted [lmap {function master tie} [expr {$kind eq "fast" ? [concat $plain_cells $fast_cells] : $plain_cells}] {set function}]
  set cells [dict get $entry cells]
  set missing [lmap function $wanted {expr {[dict exists $cells $function] ? [continue] : $function}}]
  set extra [lmap function [dict keys $cells] {expr {$function in $wanted ? [continue] : $function}}]
  puts [format "spare_inventory: %s %s at (%s, %s), %d of %d cells, %s" $cluster $kind \
    [um [dict get $entry cx]] [um [dict get $entry cy]] [expr {[dict size $cells] - [llength $extra]}] [llength $wanted] \
    [dict get $entry reason]]
  if {[llength $missing] || [llength $extra]} {
    set problems {}
    if {[llength $missing]} {
      lappend problems "misses $missing"
    }
    if {[llength $extra]} {
      lappend problems "holds $extra of the other kind"
    }
    fault clusters "$cluster $kind [join $problems {, }]"
  } else {
    incr complete
  }
}
verdict clusters "$complete of [dict size $clusters] clusters complete ([dict get $kinds plain] plain of 13 cells, [dict get $kinds fast] fast of 16)[expr {$used_file ne "" ? ", [llength [lsort -unique [lmap entry [dict values $used] {dict get $entry cluster}]]] of them with a used spare" : ""}]"

# Check every spare's master, mark and placement
set by_function [dict create]
set function_counts [dict create]
set by_threshold [dict create R 0 L 0 SL 0]
set spare_count 0
set spare_area 0.0
set used_free 0
foreach {cluster entry} $clusters {
  dict for {function inst} [dict get $entry cells] {
    set master [[$inst getMaster] getName]
    set wanted [lindex [dict get $functions $function] 0]
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
    dict incr by_function "$function $master"
    dict incr by_threshold [threshold_of $master]
    if {$master ne $wanted} {
      fault masters "[$inst getName] is $master, not $wanted"
    }
    if {[dict exists $used [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        incr used_free
      }
    } elseif {![$inst isDoNotTouch] && ($function ne "flop0" || $stage eq "full")} {
      fault dont_touch "[$inst getName] is not dont_touch"
    }
    if {![$inst isPlaced]} {
      fault placement "[$inst getName] is [$inst getPlacementStatus]"
    } elseif {$stage eq "full" && [$inst getPlacementStatus] ne "FIRM"} {
      fault placement "[$inst getName] is [$inst getPlacementStatus], not held in place (FIRM)"
    }
  }
}
foreach key [lsort -dictionary [dict keys $by_function]] {
  lassign $key function master
  puts [format "spare_inventory: %-6s %-22s %4d cells" $function $master [dict get $by_function $key]]
  dict incr function_counts $function [dict get $by_function $key]
}
verdict masters "$spare_count spares checked against their masters"
if {$used_file ne ""} {
  puts "spare_inventory: NOTE $used_free of the [dict size $used] listed spares are not dont_touch, which a listed spare need not be"
}
verdict dont_touch "every [expr {$used_file ne "" ? "unused " : ""}]spare gate and tie[expr {$stage eq "full" ? " and flop" : ""}] dont_touch"
verdict placement "every spare placed[expr {$stage eq "full" ? " and held in place (FIRM)" : ""}]"

# Find the net on each cluster's ties
proc tie_net {cells function} {
  if {![dict exists $cells $function]} {
    return NULL
  }
  set iterm [[dict get $cells $function] findITerm [expr {$function eq "tiehi" ? "H" : "L"}]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Note a spare in use that the list does not name
set unlisted_use [dict create]
proc unlisted {inst text} {
  global used_file unlisted_use
  if {$used_file ne "" && ![dict exists $unlisted_use [$inst getName]]} {
    dict set unlisted_use [$inst getName] $text
  }
}

# Check each gate's inputs on its own tie, its output on no net, and each tie's net holding only them
foreach {cluster entry} $clusters {
  set cells [dict get $entry cells]
  set ties [dict create hi [tie_net $cells tiehi] lo [tie_net $cells tielo]]
  set expected [dict create hi {} lo {}]
  foreach polarity {hi lo} {
    if {[dict get $ties $polarity] eq "NULL"} {
      fault ties "${cluster}_tie$polarity drives no net"
    }
  }
  dict for {function inst} $cells {
    set tie [lindex [dict get $functions $function] 1]
    if {[dict exists $used [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        foreach polarity {hi lo} {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] eq [dict get $ties $polarity]} {
            dict lappend expected $polarity [$inst getName]/[[$iterm getMTerm] getName]
          }
        }
      }
    } elseif {$tie in {hi lo}} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          dict lappend expected $tie $pin
          if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [dict get $ties $tie]} {
            fault gate_inputs "$pin is on [net_name $iterm], not the net of ${cluster}_tie$tie"
            unlisted $inst "$pin is on [net_name $iterm]"
          }
        } elseif {[$iterm getNet] ne "NULL"} {
          fault gate_outputs "$pin drives [net_name $iterm]"
          unlisted $inst "$pin drives [net_name $iterm]"
        }
      }
    } elseif {$function eq "flop0"} {
      dict lappend expected lo [$inst getName]/D
    }
  }
  foreach polarity {hi lo} {
    set net [dict get $ties $polarity]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      fault ties "the net [$net getName] of ${cluster}_tie$polarity reaches the port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$pin ni [dict get $expected $polarity] && $pin ne "${cluster}_tie$polarity/[expr {$polarity eq "hi" ? "H" : "L"}]"} {
        fault ties "the net [$net getName] of ${cluster}_tie$polarity also reaches $pin"
      }
    }
  }
}
set unused [expr {$used_file ne "" ? "unused " : ""}]
verdict gate_inputs "every ${unused}spare gate input on its own cluster's tie of its polarity"
verdict gate_outputs "every ${unused}spare gate output on no net"
verdict ties "every tie net holds only its own cluster's spare inputs"

# Trace a pin back through cells of a kind to its source
# The result is the source (a port name, or the output pin that is not of the kind), the cells
# passed and the number of inversions, or an error text as the source with an empty kind.
proc trace_back {iterm pattern} {
  set net [$iterm getNet]
  set passed {}
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return [list "" "no net after $passed" $passed $inversions]
    }
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $ports] + [llength $drivers] != 1} {
      return [list "" "net [$net getName] has [llength $ports] ports and [llength $drivers] drivers" $passed $inversions]
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0] $passed $inversions]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master]} {
      return [list pin $driver $passed $inversions]
    }
    lappend passed [$inst getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return [list "" "[$inst getName] ($master) has [llength $inputs] inputs" $passed $inversions]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" "more than 64 cells in a row" $passed $inversions]
}

# Collect the pins that a net reaches through cells of a kind
# Each leaf is {kind object}: flop (a scan input), async (the data pin of a flop with a clear), mux
# (the scan side of a scan mux), port (a scan_out port), pass (a partition's scan input) or other.
proc trace_forward {net pattern {depth 0}} {
  set leaves {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    lappend leaves [list [expr {[string match scan_out* [$bterm getName]] ? "port" : "other"}] $bterm]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend leaves [list flop $iterm]
    } elseif {[string match DFFASR* $master] && $pin eq "D"} {
      lappend leaves [list async $iterm]
    } elseif {[string match *_scan_mux [$inst getName]] && $pin eq "A2"} {
      lappend leaves [list mux $iterm]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in_* $pin]} {
      lappend leaves [list pass $iterm]
    } elseif {[regexp $pattern $master] && $depth < 32} {
      set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]}}]
      if {[llength $outputs] == 0} {
        lappend leaves [list other $iterm]
      }
      foreach output $outputs {
        lappend leaves {*}[trace_forward [$output getNet] $pattern [expr {$depth + 1}]]
      }
    } else {
      lappend leaves [list other $iterm]
    }
  }
  return $leaves
}

proc leaf_name {leaf} {
  lassign $leaf kind object
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return [[$object getInst] getName]/[[$object getMTerm] getName]
}

# Check that a scan mux's select is the scan enable
proc scan_mux_selected {iterm} {
  set select [[$iterm getInst] findITerm A1]
  if {$select eq "NULL"} {
    return 0
  }
  lassign [trace_back $select {^(BUF|HB|INV|CKINV)}] kind source passed inversions
  return [expr {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0}]
}

# Follow a scan mux to the flop that it feeds
proc scan_mux_flop {iterm pattern} {
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  set flops [lmap leaf [trace_forward [$output getNet] $pattern] {expr {[lindex $leaf 0] eq "async" ? [lindex $leaf 1] : [continue]}}]
  return [expr {[llength $flops] == 1 ? [[lindex $flops 0] getInst] : "NULL"}]
}

# Let hold buffers stand on scan nets but not on the clock
# Slew repair on the scan_en tree can pick a hold buffer as well.
set clock_pattern {^(BUF|INV|CKINV)}
set scan_pattern {^(BUF|HB|INV|CKINV)}

# Tell a leaf that is an input pin of a listed spare on its listed net
proc listed_load {leaf} {
  global used
  lassign $leaf kind object
  if {$kind ne "other" || [string match *dbBTerm* $object]} {
    return 0
  }
  set name [[$object getInst] getName]
  set pin [[$object getMTerm] getName]
  return [expr {[dict exists $used $name pins $pin] && [net_name $object] eq [dict get $used $name pins $pin]}]
}

# Check each spare flop's data, clock, scan enable and scan neighbours
set clock_cells {}
foreach {cluster entry} $clusters {
  set cells [dict get $entry cells]
  if {![dict exists $cells flop0]} {
    continue
  }
  set flop [dict get $cells flop0]
  set name [$flop getName]
  set pins_ok 1
  foreach pin {D CLK SE SI QN} {
    if {[$flop findITerm $pin] eq "NULL"} {
      fault flop_pins "$name ([[$flop getMaster] getName]) has no pin $pin"
      set pins_ok 0
    }
  }
  foreach iterm [$flop getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {D CLK SE SI QN} && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      fault flop_pins "$name/$pin is on [net_name $iterm]"
    }
  }
  if {!$pins_ok} {
    continue
  }

  # Data on the cluster's tie-low, or on the listed net of a used flop
  set low [tie_net $cells tielo]
  set listed [dict exists $used $name]
  if {$listed} {
    set data [expr {[dict exists $used $name pins D] ? [dict get $used $name pins D] : "no listed net"}]
    if {[net_name [$flop findITerm D]] ne $data} {
      fault flop_data "$name/D is on [net_name [$flop findITerm D]], not the listed $data"
    }
  } elseif {$low eq "NULL" || [[$flop findITerm D] getNet] ne $low} {
    fault flop_data "$name/D is on [net_name [$flop findITerm D]], not the net of ${cluster}_tielo"
    unlisted $flop "D is on [net_name [$flop findITerm D]]"
  }

  # Clock through the tree, with no gate, to core_clk
  lassign [trace_back [$flop findITerm CLK] $clock_pattern] kind source passed inversions
  if {$kind eq ""} {
    fault flop_clock "$name/CLK: $source"
  } elseif {$kind eq "pin"} {
    fault flop_clock "$name/CLK is driven by [[$source getInst] getName] ([[[$source getInst] getMaster] getName]) after [llength $passed] cells"
  } elseif {$source ne "core_clk" || $inversions % 2} {
    fault flop_clock "$name/CLK comes from the port $source through [llength $passed] cells with $inversions inversions"
  } elseif {$stage eq "full" && [llength $passed] == 0} {
    fault flop_clock "$name/CLK is on the core_clk port's net, outside the clock tree"
  } else {
    lappend clock_cells [llength $passed]
  }

  # Scan enable through buffers to scan_en
  lassign [trace_back [$flop findITerm SE] $scan_pattern] kind source passed inversions
  if {$kind eq ""} {
    fault flop_scan_enable "$name/SE: $source"
  } elseif {$kind eq "pin"} {
    fault flop_scan_enable "$name/SE is driven by [[$source getInst] getName] ([[[$source getInst] getMaster] getName]) after [llength $passed] cells"
  } elseif {$source ne "scan_en" || $inversions % 2} {
    fault flop_scan_enable "$name/SE comes from the port $source through [llength $passed] cells with $inversions inversions"
  }

  # Scan input from a chain neighbour
  lassign [trace_back [$flop findITerm SI] $scan_pattern] kind source passed inversions
  if {$kind eq ""} {
    fault flop_scan_in "$name/SI: $source"
  } elseif {$kind eq "port"} {
    if {![string match scan_in* $source]} {
      fault flop_scan_in "$name/SI comes from the port $source"
    }
  } else {
    set neighbour [$source getInst]
    set pin [[$source getMTerm] getName]
    set master [$neighbour getMaster]
    set from_flop [expr {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "QN" && $neighbour ne $flop}]
    set from_partition [expr {[$master isBlock] && [string match scan_out_* $pin]}]
    if {!$from_flop && !$from_partition} {
      fault flop_scan_in "$name/SI is driven by [$neighbour getName]/$pin ([$master getName])"
    }
  }

  # Scan output to exactly one chain neighbour, and to nothing else but the listed loads of a used flop
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    fault flop_scan_out "$name/QN drives no net"
    continue
  }
  set leaves [trace_forward [$output getNet] $scan_pattern]
  set targets [lmap leaf $leaves {expr {[lindex $leaf 0] in {flop mux port pass} ? $leaf : [continue]}}]
  set loads [lmap leaf $leaves {expr {[listed_load $leaf] ? $leaf : [continue]}}]
  if {[llength $loads] && !$listed} {
    unlisted $flop "QN reaches [leaf_name [lindex $loads 0]]"
  }
  if {!$listed} {
    set loads {}
  }
  if {[llength $leaves] - [llength $loads] != 1 || [llength $targets] != 1} {
    fault flop_scan_out "$name/QN reaches [llength $leaves] pins, [llength $targets] of them scan inputs[expr {$listed ? " and [llength $loads] listed loads" : ""}]: [lrange [lmap leaf $leaves {leaf_name $leaf}] 0 5]"
  } elseif {[lindex $targets 0 0] eq "mux" && ![scan_mux_selected [lindex $targets 0 1]]} {
    fault flop_scan_out "$name/QN reaches [leaf_name [lindex $targets 0]], a scan mux not selected by scan_en"
  } elseif {[lindex $targets 0 0] eq "flop" && [[lindex $targets 0 1] getInst] eq $flop} {
    fault flop_scan_out "$name/QN loops to its own scan input"
  }
}
set clock_depths [expr {[llength $clock_cells] ? "[tcl::mathfunc::min {*}$clock_cells] to [tcl::mathfunc::max {*}$clock_cells] tree cells" : "no traced clock"}]
verdict flop_pins "every spare flop has D, CLK, SE, SI and QN alone"
verdict flop_data "every [expr {$used_file ne "" ? "unused spare flop's D on its own cluster's tie-low, every used one's on its listed net" : "spare flop's D on its own cluster's tie-low"}]"
verdict flop_clock "every spare flop clocked from core_clk without a gate, through $clock_depths"
verdict flop_scan_enable "every spare flop's SE from scan_en through buffers"
verdict flop_scan_in "every spare flop's SI from a chain neighbour"
verdict flop_scan_out "every spare flop's QN to exactly one chain neighbour[expr {$used_file ne "" ? ", and a used one's to its listed loads" : ""}]"

# Fail a spare in use that the list does not name
dict for {name text} $unlisted_use {
  fault used_unlisted "$name is in use but not listed: $text"
}
if {$used_file ne ""} {
  verdict used_unlisted "every spare in use listed"
}

# Trace the chains from scan_in to scan_out
set spare_flops [dict create]
foreach {cluster entry} $clusters {
  if {[dict exists $entry cells flop0]} {
    dict set spare_flops [[dict get $entry cells flop0] getName] ""
  }
}
set on_chain [dict create]
set core_lengths {}
set chain_count 16
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members 0
  set spares 0
  set passes {}
  set problem [expr {$net eq "NULL" ? "scan_in\[$chain\] is missing or open" : ""}]
  while {$problem eq ""} {
    set targets [lmap leaf [trace_forward $net $scan_pattern] {expr {[lindex $leaf 0] in {flop mux port pass} ? $leaf : [continue]}}]
    if {[llength $targets] != 1} {
      set problem "the net [$net getName] reaches [llength $targets] scan inputs"
      if {[llength $targets]} {
        append problem " ([lmap leaf [lrange $targets 0 3] {leaf_name $leaf}])"
      }
      break
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "ends at [$object getName]"
      }
      break
    }
    if {$kind eq "pass"} {
      set exit [[$object getInst] findITerm [string map {scan_in_ scan_out_} [[$object getMTerm] getName]]]
      lappend passes [[$object getInst] getName]/[[$exit getMTerm] getName]
      set net [$exit getNet]
      if {$net eq "NULL"} {
        set problem "[lindex $passes end] is open"
      }
      continue
    }
    set flop [$object getInst]
    if {$kind eq "mux"} {
      if {![scan_mux_selected $object]} {
        set problem "[$flop getName] is not selected by scan_en"
        break
      }
      set flop [scan_mux_flop $object $scan_pattern]
      if {$flop eq "NULL"} {
        set problem "[[$object getInst] getName] feeds no single flop"
        break
      }
    }
    set name [$flop getName]
    if {[dict exists $on_chain $name]} {
      set problem "$name is on chains [dict get $on_chain $name] and $chain"
      break
    }
    dict set on_chain $name $chain
    incr members
    if {[dict exists $spare_flops $name]} {
      dict set spare_flops $name $chain
      incr spares
    }
    set output [$flop findITerm QN]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      set problem "$name/QN is open"
    }
  }

  # Chains 0 to 3 run through the lanes' own domains and 4 to 7 start inside the lanes' core side
  set wanted [expr {$chain < 4 ? "u_lane$chain/scan_out_lane" : $chain < 8 ? "u_lane[expr {$chain - 4}]/scan_out_core" : ""}]
  if {$problem eq "" && $passes ne $wanted} {
    set problem "passes {$passes}, not {$wanted}"
  }
  if {$chain >= 4} {
    lappend core_lengths $members
  }
  set text "$members flops at this level, $spares of them spares[expr {[llength $passes] ? ", through $passes" : ""}]"
  if {$problem eq ""} {
    puts "spare_inventory: PASS chain/$chain $text"
  } else {
    fault chains "chain/$chain $text ($problem)"
  }
  puts "FIGURE spare_chain_${chain}_flops $members"
  puts "FIGURE spare_chain_${chain}_spares $spares"
}
verdict chains "all $chain_count chains run from scan_in to scan_out"

# Hold the core chains to balance
# The layout stitches the core_clk flops of this level into chains 4 to 15 in strips of equal count.
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
if {[llength $core_lengths] != 12 || $spread > 2} {
  fault chain_balance "core chains 4 to 15 hold $core_lengths flops at this level, a spread of $spread over 2"
}
verdict chain_balance "core chains 4 to 15 hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops at this level"
puts "FIGURE spare_core_chain_spread $spread"

# Find every spare flop and every scan flop on a chain
dict for {name chain} $spare_flops {
  if {$chain eq ""} {
    fault chain_cover "the spare flop $name is on no chain"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFFASR)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault chain_cover "the scan flop [$inst getName] is on no chain"
    }
  }
}
verdict chain_cover "[dict size $spare_flops] spare flops and $scan_flops other scan flops, [dict size $on_chain] of them on chains"

# List the used spares by cluster
if {$used_file ne ""} {
  set by_cluster [dict create]
  dict for {name entry} $used {
    dict lappend by_cluster [dict get $entry cluster] "[dict get $entry function] ([dict get $entry role])"
  }
  foreach cluster [lsort -dictionary [dict keys $by_cluster]] {
    puts "spare_inventory: NOTE used in $cluster: [join [dict get $by_cluster $cluster] {, }]"
  }
  set used_functions [dict create]
  dict for {name entry} $used {
    dict incr used_functions [dict get $entry function]
  }
  puts "spare_inventory: NOTE [dict size $used] spares used in [dict size $by_cluster] clusters\
    ([join [lmap function [lsort [dict keys $used_functions]] {format "%s %d" $function [dict get $used_functions $function]}] {, }]),\
    [expr {[dict size $clusters] - [dict size $by_cluster]}] clusters hold no used spare"
  puts "FIGURE spare_used_cells [dict size $used]"
  puts "FIGURE spare_used_clusters [dict size $by_cluster]"
}

# Count the spares against the top's standard cells
# Fill, decaps and taps are left out of the top's count, since they hold no logic.
set top_count 0
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr top_count
  set top_area [expr {$top_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
puts [format "spare_inventory: NOTE %d clusters (%d plain, %d fast, %d complete), %d spares of %.2f um2, %.2f%% of the top's %d standard cells and %.2f%% of their %.1f um2, fill, decaps and taps left out" \
  [dict size $clusters] [dict get $kinds plain] [dict get $kinds fast] $complete $spare_count $spare_area \
  [expr {$top_count ? 100.0 * $spare_count / $top_count : 0}] $top_count [expr {$top_area > 0 ? 100.0 * $spare_area / $top_area : 0}] $top_area]
puts "FIGURE spare_clusters [dict size $clusters]"
puts "FIGURE spare_clusters_plain [dict get $kinds plain]"
puts "FIGURE spare_clusters_fast [dict get $kinds fast]"
puts "FIGURE spare_clusters_complete $complete"
puts "FIGURE spare_cells $spare_count"
foreach vt {L SL R other} {
  if {[dict exists $by_threshold $vt]} {
    puts "FIGURE spare_cells_$vt [dict get $by_threshold $vt]"
  }
}
dict for {function count} $function_counts {
  puts "FIGURE spare_cells_$function $count"
}
puts [format "FIGURE spare_area_um2 %.2f" $spare_area]
puts [format "FIGURE spare_cell_share_pct %.2f" [expr {$top_count ? 100.0 * $spare_count / $top_count : 0}]]
puts [format "FIGURE spare_area_share_pct %.2f" [expr {$top_area > 0 ? 100.0 * $spare_area / $top_area : 0}]]

# Give the verdict
if {[dict size $faults]} {
  puts "spare_inventory: FAIL in [join [dict keys $faults] {, }]"
  puts "spare_inventory: FAIL"
  exit 1
}
puts "spare_inventory: PASS"
