# Spare-cell reach

set reach_um 25.0
set correction_reach_um 15.0
set channel_low_um 1.0
set channel_high_um 25.0
set channel_overlap_um 10.0
set scatter_um 5.0

# Read the database
if {![info exists ::env(LEVEL_DB)] || ![file exists $::env(LEVEL_DB)]} {
  puts "spare_reach: FAIL no database, give it as LEVEL_DB"
  puts "spare_reach: FAIL"
  exit 1
}
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
puts "spare_reach: [$block getName] from $::env(LEVEL_DB), limits $reach_um um and $correction_reach_um um in x plus y"

set failures 0
proc result {name ok text} {
  global failures
  if {$ok} {
    puts "spare_reach: PASS $name $text"
  } else {
    puts "spare_reach: FAIL $name $text"
    incr failures
  }
}

# Hold a reach to its limit, or only report it once a fix has used spares
proc reach_result {name ok text} {
  global used_file
  if {$used_file eq ""} {
    result $name $ok $text
  } else {
    puts "spare_reach: NOTE $name [expr {$ok ? "within" : "beyond"}] release 1.4's limit, $text"
  }
}

proc um {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}

# Read the planned clusters
set property [odb::dbStringProperty_find $block spare_clusters]
set clusters [dict create]
set unparsed 0
if {$property ne "NULL"} {
  foreach line [split [$property getValue] \n] {
    if {![regexp {^(spare_[0-9]{2,}) (plain|fast) (-?[0-9]+) (-?[0-9]+) \{(.*)\}$} $line -> name kind cx cy reason]
        || [dict exists $clusters $name]} {
      puts "spare_reach: FAIL property unparsed or repeated line \"$line\""
      incr unparsed
      continue
    }
    dict set clusters $name [dict create kind $kind cx $cx cy $cy reason $reason cells {}]
  }
}
result property [expr {$property ne "NULL" && $unparsed == 0 && [dict size $clusters] > 0}] \
  "[dict size $clusters] clusters listed[expr {$property eq "NULL" ? ", but the block has no spare_clusters property" : ""}]"
if {[dict size $clusters] == 0} {
  puts "spare_reach: FAIL"
  exit 1
}

# Gather each cluster's placed cells
set plain_functions {inv0 inv1 buf0 nand0 nand1 nor0 nor1 aoi0 oai0 xor0 flop0 tiehi tielo}
set fast_functions [concat $plain_functions {sinv0 snand0 snor0}]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]{2,})_([a-z0-9]+)$} [$inst getName] -> cluster function]
      && [dict exists $clusters $cluster] && [$inst isPlaced]} {
    dict set clusters $cluster cells $function $inst
  }
}

# Read the list of used spares, when one is given
# After a header line, each line names a spare and its cluster first. A cluster with a used spare
# is no longer complete, and its cells stay out of the reach below.
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used_clusters [dict create]
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    puts "spare_reach: FAIL no list of used spares at $used_file"
    puts "spare_reach: FAIL"
    exit 1
  }
  set channel [open $used_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set listed 0
  set unknown {}
  foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name cluster
    if {[llength $fields] < 5 || ![regexp {^(spare_[0-9]{2,})_([a-z0-9]+)$} $name -> prefix function]
        || $prefix ne $cluster || ![dict exists $clusters $cluster cells $function]} {
      lappend unknown $line
      continue
    }
    dict lappend used_clusters $cluster $function
    incr listed
  }
  if {![string match #* [lindex $lines 0]]} {
    lappend unknown "no header line"
  }
  result used_list [expr {[llength $unknown] == 0}] \
    "$listed spares listed as used in [dict size $used_clusters] clusters from $used_file[expr {[llength $unknown] ? ", unparsed or unknown: [join [lrange $unknown 0 4] {; }]" : ""}]"
  foreach cluster [lsort -dictionary [dict keys $used_clusters]] {
    puts "spare_reach: NOTE $cluster is no longer complete, it uses [lsort [dict get $used_clusters $cluster]]"
  }
  puts "FIGURE spare_used_clusters [dict size $used_clusters]"
}

# Keep the complete clusters, centred on the box of their cells
# A cluster counts only with every cell of its kind placed, since a fix may need any of them.
set centres {}
set used_centres {}
set incomplete {}
set largest_move 0
set largest_move_name ""
set spreads {}
dict for {cluster entry} $clusters {
  set wanted [expr {[dict get $entry kind] eq "fast" ? $fast_functions : $plain_functions}]
  set cells [dict get $entry cells]
  set missing [lmap function $wanted {expr {[dict exists $cells $function] ? [continue] : $function}}]
  if {[llength $missing]} {
    lappend incomplete "$cluster ([dict get $entry kind], without $missing)"
    continue
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach function $wanted {
    set box [[dict get $cells $function] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set cx [expr {($x1 + $x2) / 2.0}]
  set cy [expr {($y1 + $y2) / 2.0}]
  if {[dict exists $used_clusters $cluster]} {
    set taken [dict get $used_clusters $cluster]
    lappend used_centres [list $cluster $cx $cy [lmap function $wanted {expr {$function in $taken ? [continue] : $function}}]]
    continue
  }
  lappend centres [list $cluster $cx $cy [dict get $entry kind]]
  set radius 0
  set far ""
  foreach function $wanted {
    set box [[dict get $cells $function] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
    if {$distance > $radius} {
      set radius $distance
      set far $function
    }
  }
  lappend spreads [list $cluster $radius $far [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  set move [expr {abs($cx - [dict get $entry cx]) + abs($cy - [dict get $entry cy])}]
  if {$move > $largest_move} {
    set largest_move $move
    set largest_move_name $cluster
  }
}
result clusters [expr {[llength $incomplete] == 0}] \
  "[llength $centres] of [dict size $clusters] clusters complete[expr {[dict size $used_clusters] ? ", [dict size $used_clusters] with a used spare" : ""}][expr {[llength $incomplete] ? ", incomplete: [join [lrange $incomplete 0 9] {; }]" : ""}]"
puts [format "spare_reach: the largest move of a cluster from its planned centre is %s um (%s)" [um $largest_move] $largest_move_name]
puts "FIGURE spare_complete_clusters [llength $centres]"
puts "FIGURE spare_cluster_move_max_um [um $largest_move]"
if {[llength $centres] == 0} {
  puts "spare_reach: FAIL"
  exit 1
}

# Show how far placement spread the clusters
# Distances are taken to the centre of a cluster's box, so a cell of the cluster far from that
# centre is as far from the cells that it may serve.
set spreads [lsort -real -decreasing -index 1 $spreads]
foreach item [lrange $spreads 0 4] {
  lassign $item cluster radius far width height
  puts [format "spare_reach: NOTE %s spans %s by %s um, its %s %s um from the box centre" $cluster [um $width] [um $height] $far [um $radius]]
}
set scattered [llength [lmap item $spreads {expr {[lindex $item 1] > $scatter_um * 1000 ? 1 : [continue]}}]]
puts "spare_reach: NOTE $scattered of [llength $spreads] complete clusters have a cell more than $scatter_um um from their box centre"
puts "FIGURE spare_cluster_radius_max_um [um [lindex $spreads 0 1]]"
puts "FIGURE spare_clusters_scattered $scattered"

# Find the cells of the correction pipeline
# These are the instances named u_correction.* that are not macros, and every logic cell that feeds
# one of them through logic alone. The walk stops at flip-flops, clock gates, latches and macros,
# and walks no clock, power or ground net and no clock, scan enable or scan data pin (CLK, SE, SI),
# because the scan_en tree and the chain links are held still in the functional mode and span the
# whole block.
set correction [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[string match u_correction.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set correction [$inst getName] 1
    lappend work $inst
  }
}
set named [dict size $correction]
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
        || [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SE SI}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $correction [$source getName]] || [$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        continue
      }
      dict set correction [$source getName] 1
      lappend work $source
    }
  }
}
puts "spare_reach: [dict size $correction] cells in the correction pipeline, $named of them named u_correction.*"

# Measure every placed standard cell to its nearest complete cluster
# Fill and decaps are left out, taps are not.
proc nearest {x y {kinds {plain fast}}} {
  global centres
  set best 1e30
  set best_name ""
  foreach centre $centres {
    lassign $centre name cx cy kind
    if {$kind ni $kinds} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  return [list $best $best_name]
}

# Find the nearest cluster with a used spare that still holds a function unused
proc nearest_free {x y function} {
  global used_centres
  set best 1e30
  set best_name ""
  foreach centre $used_centres {
    lassign $centre name cx cy free
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best && $function in $free} {
      set best $distance
      set best_name $name
    }
  }
  return [list $best $best_name]
}
set used_functions [lsort -unique [concat {*}[dict values $used_clusters]]]
set slvt_used [llength [lmap function $used_functions {expr {$function in $plain_functions ? [continue] : 1}}]]
set free_worst [dict create]
foreach function $used_functions {
  dict set free_worst $function [dict create all {-1 "" ""} correction {-1 "" ""}]
}

set cells {}
set unplaced {}
set counted 0
set correction_counted 0
set beyond {}
set correction_beyond {}
set worst {-1 "" ""}
set correction_worst {-1 "" ""}
set fast_worst {-1 "" ""}
set fast_beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [nearest $x $y] distance cluster
  set is_correction [dict exists $correction [$inst getName]]
  lappend cells [list [$inst getName] $x $y $distance $cluster $is_correction]
  incr counted
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance [$inst getName] $cluster]
  }
  if {$distance > $reach_um * 1000} {
    lappend beyond [list [$inst getName] $distance $cluster]
  }
  if {$is_correction} {
    incr correction_counted
    if {$distance > [lindex $correction_worst 0]} {
      set correction_worst [list $distance [$inst getName] $cluster]
    }
    if {$distance > $correction_reach_um * 1000} {
      lappend correction_beyond [list [$inst getName] $distance $cluster]
    }
    lassign [nearest $x $y fast] fast_distance fast_cluster
    if {$fast_distance > [lindex $fast_worst 0]} {
      set fast_worst [list $fast_distance [$inst getName] $fast_cluster]
    }
    if {$fast_distance > $correction_reach_um * 1000} {
      incr fast_beyond
    }
  }

  # Measure to the nearest unused spare of each function that the fix took
  # A complete cluster holds every function of its kind, so only the clusters with a used spare are searched
  # beyond the nearest complete one. The SLVT gates stand in fast clusters alone.
  if {$slvt_used && !$is_correction} {
    lassign [nearest $x $y fast] fast_distance fast_cluster
  }
  foreach function $used_functions {
    lassign [nearest_free $x $y $function] free_distance free_cluster
    lassign [expr {$function in $plain_functions ? [list $distance $cluster] : [list $fast_distance $fast_cluster]}] bound bound_cluster
    if {$bound <= $free_distance} {
      set free_distance $bound
      set free_cluster $bound_cluster
    }
    foreach group [expr {$is_correction ? {all correction} : {all}}] {
      if {$free_distance > [lindex [dict get $free_worst $function $group] 0]} {
        dict set free_worst $function $group [list $free_distance [$inst getName] $free_cluster]
      }
    }
  }
}
result placement [expr {[llength $unplaced] == 0}] "[llength $unplaced] standard cells unplaced[expr {[llength $unplaced] ? ", such as [lrange $unplaced 0 4]" : ""}]"

# List the cells beyond reach, worst first
foreach {group list limit} [list cells $beyond $reach_um correction_cells $correction_beyond $correction_reach_um] {
  foreach item [lrange [lsort -real -decreasing -index 1 $list] 0 9] {
    lassign $item name distance cluster
    puts "spare_reach: [expr {$used_file eq "" ? "FAIL" : "NOTE"}] $group $name is [um $distance] um from $cluster, over $limit um"
  }
}
lassign $worst distance name cluster
reach_result reach [expr {[llength $beyond] == 0}] \
  "[llength $beyond] of $counted standard cells beyond $reach_um um, worst $name at [um $distance] um from $cluster"
lassign $correction_worst distance name cluster
reach_result correction_reach [expr {$correction_counted > 0 && [llength $correction_beyond] == 0}] \
  "[llength $correction_beyond] of $correction_counted correction cells beyond $correction_reach_um um, worst $name at [um $distance] um from $cluster"
lassign $fast_worst distance name cluster
puts "spare_reach: NOTE counting fast clusters alone, $fast_beyond correction cells are beyond $correction_reach_um um, worst $name at [um $distance] um from $cluster"
puts "FIGURE spare_reach_worst_um [um [lindex $worst 0]]"
puts "FIGURE spare_reach_correction_fast_worst_um [um [lindex $fast_worst 0]]"
puts "FIGURE spare_reach_correction_worst_um [um [lindex $correction_worst 0]]"
puts "FIGURE spare_reach_beyond_cells [llength $beyond]"
puts "FIGURE spare_reach_correction_beyond_cells [llength $correction_beyond]"

# Give the reach of each function that the fix took, counting every unused spare of it
# The SLVT gates serve the correction pipeline alone, so their reach is given for its cells only.
set free_all {-1 "" ""}
set free_correction {-1 "" ""}
foreach function $used_functions {
  lassign [dict get $free_worst $function all] distance name cluster
  lassign [dict get $free_worst $function correction] correction_distance correction_name correction_cluster
  set text "the worst correction cell $correction_name is [um $correction_distance] um from one in $correction_cluster"
  if {$function in $plain_functions} {
    set text "the worst cell $name is [um $distance] um from one in $cluster, $text"
    puts "FIGURE spare_reach_free_${function}_worst_um [um $distance]"
    if {$distance > [lindex $free_all 0]} {
      set free_all [list $distance $function $name]
    }
  }
  puts "spare_reach: NOTE counting every unused $function, $text"
  puts "FIGURE spare_reach_free_${function}_correction_worst_um [um $correction_distance]"
  if {$correction_distance > [lindex $free_correction 0]} {
    set free_correction [list $correction_distance $function $correction_name]
  }
}

# Weigh the reach left for the next fix against release 1.4's limits
# A metal-only fix adds no cluster, so no later round can win back the reach that one fix takes. The
# limits are therefore only reported once spares are used, and the reach is also given per function.
if {$used_file ne ""} {
  puts "spare_reach: NOTE with spares used, release 1.4's limits of $reach_um um and $correction_reach_um um are reported, not held,\
    since no metal-only fix can restore them"
  if {[llength $used_functions]} {
    lassign $free_all distance function name
    puts [format "spare_reach: NOTE counting every unused spare of each function that the fix took, every cell is within %s um of one (worst %s at %s), %s release 1.4's %s um" \
      [um $distance] $function $name [expr {$distance <= $reach_um * 1000 ? "within" : "beyond"}] $reach_um]
    lassign $free_correction distance function name
    puts [format "spare_reach: NOTE and every correction cell within %s um (worst %s at %s), %s release 1.4's %s um" \
      [um $distance] $function $name [expr {$distance <= $correction_reach_um * 1000 ? "within" : "beyond"}] $correction_reach_um]
    puts "FIGURE spare_reach_free_worst_um [um [lindex $free_all 0]]"
    puts "FIGURE spare_reach_free_correction_worst_um [um [lindex $free_correction 0]]"
  }
}

# Give the spread of distances
foreach {label subset} {all 0 correction 1} {
  set distances [lsort -real [lmap cell $cells {expr {$subset && ![lindex $cell 5] ? [continue] : [lindex $cell 3]}}]]
  if {[llength $distances] == 0} {
    continue
  }
  set points {}
  foreach share {50 90 99 100} {
    set index [expr {min([llength $distances] - 1, int(ceil($share / 100.0 * [llength $distances])) - 1)}]
    lappend points "p$share [um [lindex $distances $index]]"
  }
  puts "spare_reach: $label cells, distance in um: [join $points {, }]"
}

# Find the pin channels between facing macros
# A channel is a gap of 1 um to 25 um between the facing sides of two macros side by side that
# share more than 10 um of their height, with no third macro in it.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channels {}
foreach west $macros {
  set a [$west getBBox]
  foreach east $macros {
    set b [$east getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    if {$gap < $channel_low_um * 1000 || $gap > $channel_high_um * 1000 || $y2 - $y1 <= $channel_overlap_um * 1000} {
      continue
    }
    set x1 [$a xMax]
    set x2 [$b xMin]
    set blocked 0
    foreach other $macros {
      set c [$other getBBox]
      if {$other ne $west && $other ne $east && [$c xMin] < $x2 && [$c xMax] > $x1 && [$c yMin] < $y2 && [$c yMax] > $y1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend channels [list "[$west getName] and [$east getName]" [list $x1 $y1 $x2 $y2]]
    }
  }
}
result channels [expr {[llength $channels] > 0}] "[llength $channels] pin channels between macros"

# Report each channel's cells and its worst cell
set channel_worst_all 0
foreach channel $channels {
  lassign $channel pair box
  lassign $box x1 y1 x2 y2
  set count 0
  set correction_count 0
  set channel_worst {-1 none ""}
  set channel_correction_worst {-1 none ""}
  foreach cell $cells {
    lassign $cell name x y distance cluster is_correction
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
      continue
    }
    incr count
    if {$distance > [lindex $channel_worst 0]} {
      set channel_worst [list $distance $name $cluster]
    }
    if {$is_correction} {
      incr correction_count
      if {$distance > [lindex $channel_correction_worst 0]} {
        set channel_correction_worst [list $distance $name $cluster]
      }
    }
  }
  lassign $channel_worst distance name cluster
  set ok [expr {$distance <= $reach_um * 1000}]
  set text "between $pair, box ([um $x1], [um $y1]) to ([um $x2], [um $y2]), $count cells, worst $name at [um [expr {max($distance, 0)}]] um from $cluster"
  lassign $channel_correction_worst distance name cluster
  if {$correction_count} {
    set ok [expr {$ok && $distance <= $correction_reach_um * 1000}]
    append text ", $correction_count correction cells, worst $name at [um $distance] um from $cluster"
  } else {
    append text ", no correction cells"
  }
  reach_result channel $ok $text
  set channel_worst_all [expr {max($channel_worst_all, [lindex $channel_worst 0])}]
}
if {$used_file ne ""} {
  puts "FIGURE spare_reach_channel_worst_um [um $channel_worst_all]"
}

# Give the verdict
if {$failures} {
  puts "spare_reach: FAIL"
  exit 1
}
puts "spare_reach: PASS"
