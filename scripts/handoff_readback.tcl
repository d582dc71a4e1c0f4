# Hand-off views read back in the timer

set level $::env(LEVEL)
set view $::env(VIEW)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set suffix [string tolower $corner]
set tag ${level}_${mode}_$suffix
file mkdir $out_dir
puts "handoff_readback: $view views of $level, $mode mode at $corner, from $handoff_dir"

set failures 0
proc miss {text} {
  puts "handoff_readback: MISS $text"
  incr ::failures
}
proc stop {text} {
  puts "handoff_readback: FAIL $text"
  exit 1
}

if {$view ni {netlist model}} {
  stop "unknown view kind $view"
}

# Take a view from the hand-off set or the kit, which must hold it
proc need_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty file $file"
  }
  return $file
}
proc view_file {name} {
  return [need_file $::handoff_dir/$name]
}

# Run a reader, keep what it printed, and count its warnings as misses
# A constant output has no timing group in the Liberty view, which is the one warning let pass.
proc read_view {what args} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $args} result]
  set text [utl::teeStringEnd]
  if {$status} {
    stop "$what could not be read: $result"
  }
  set warnings {}
  foreach line [split $text \n] {
    set more 0
    regexp {in ([0-9]+) more place} $line -> more
    if {[regexp {STA-9716\].* pin (\S+) of \S+ has no timing group} $line -> pin]
        && $pin in $::constant && [llength $::constant] >= 1 + $more} {
      puts "handoff_readback: NOTE the constant outputs $::constant have no timing group"
    } elseif {[regexp {WARNING|Warning|ERROR|Error|not found} $line]} {
      lappend warnings [string trim $line]
    }
  }
  if {[llength $warnings] > 0} {
    miss "$what gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Name the kit's views and the macros of each level
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
# The kit holds a second SIMPLE library at FF, of 250407, which its own flow does not read.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend cell_libs [need_file [format $platform/lib/NLDM/asap7sc7p5t_$name $vt $corner]]
  }
}
set constant {}
set srams {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set partitions(kolding_cal) lane_receiver
set partitions(lane_receiver) {}
set level_srams(kolding_cal) $srams
set level_srams(lane_receiver) {}

# Take an SRAM's corner view from the hand-off set, else the kit's typical view
proc sram_lib {sram} {
  set file $::handoff_dir/sram/${sram}_$::suffix.lib
  if {[file isfile $file]} {
    return $file
  }
  puts "handoff_readback: NOTE $sram has no $::corner view in the hand-off set, so the kit's typical view stands in and every figure through it is an estimate"
  return $::platform/lib/NLDM/$sram.lib
}

# Read the ports of a Liberty view from its text
proc liberty_pins {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
    lappend names $name
  }
  return [lsort $names]
}

# Tell a finite figure from an unreadable or infinite one
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Say which ports of the netlist read nothing
# An input that no cell reads is no endpoint of a path, so the timer lists it as unconstrained.
proc unread_inputs {} {
  set names {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Say which outputs a tie cell drives, through buffers
proc constant_outputs {} {
  set names {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match TIE* $master]} {
        lappend names [get_full_name $port]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
    }
  }
  return $names
}

# Partition pins that the level ties to a constant, as glob patterns
# A tied pin takes no timing arc, and the timer warns that the model cannot show what the constant
# does inside the partition. The partition's own sign-off times the pin as a live input.
set tied_pins [expr {[info exists ::env(READBACK_TIED_PINS)] ? $::env(READBACK_TIED_PINS) : {}}]
set tied_seen {}

# List the endpoints that no constraint reaches, apart from unread inputs
proc unconstrained_endpoints {allowed judged} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set names {}
  set allowed_seen {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    # A partition pin that the level ties is no endpoint. The timer names such pins in one
    # warning; each must match a pattern of READBACK_TIED_PINS, and any other is a miss.
    if {[regexp {^\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: (.*)\.$} $name -> listed]} {
      foreach pin [split $listed ,] {
        set pin [string trim $pin]
        set known 0
        foreach pattern $::tied_pins {
          if {[string match $pattern $pin]} {
            set known 1
          }
        }
        if {$known} {
          lappend ::tied_seen $pin
        } else {
          lappend names "$pin (tied, not in READBACK_TIED_PINS)"
        }
      }
      continue
    }
    if {$name in $allowed} {
      lappend allowed_seen $name
      continue
    }
    # An endpoint reached only from an unclocked port under a max delay is listed, but timed
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path ne "" && [finite [get_property $path slack]]} {
        continue
      }
    }
    lappend names $name
  }
  if {[llength $allowed_seen] > 0} {
    puts "handoff_readback: NOTE [llength $allowed_seen] unread inputs are not timed: $allowed_seen"
  }
  if {[llength $::tied_seen] > 0} {
    puts "handoff_readback: NOTE [llength $::tied_seen] partition pins are tied by the level, as READBACK_TIED_PINS lists: $::tied_seen"
    set ::tied_seen {}
  }
  puts [format "FIGURE handoff_%s_unconstrained_%s %d" $::view $::tag [llength $names]]
  if {[llength $names] > 0 && $judged} {
    miss "[llength $names] endpoints without a constraint: [lrange $names 0 7]"
  } elseif {[llength $names] > 0} {
    puts "handoff_readback: NOTE [llength $names] endpoints have no timing arc in the model: [lrange $names 0 7]"
  }
}

# Print the worst slack of every path and of the paths through the ports
proc judge_slack {} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {![finite $worst] || ![finite $total]} {
      stop "no readable $check slack ($worst, $total)"
    }
    set boundary {}
    foreach ends [list [all_inputs] [all_outputs]] direction {-from -to} {
      foreach path [find_timing_paths $direction $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend boundary [get_property $path slack]
      }
    }
    if {[llength $boundary] == 0} {
      stop "no $check path through a port"
    }
    set boundary [tcl::mathfunc::min {*}$boundary]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded > $::out_dir/${::view}_${::tag}_$check.rpt
    puts [format "FIGURE handoff_%s_%s_ps_%s %.1f" $::view $check $::tag $worst]
    puts [format "FIGURE handoff_%s_%s_tns_ps_%s %.1f" $::view $check $::tag $total]
    puts [format "FIGURE handoff_%s_%s_boundary_ps_%s %.1f" $::view $check $::tag $boundary]
    if {$worst < 0} {
      miss [format "%s slack %.1f ps" $check $worst]
    }
  }
}

# Read the netlist with its parasitics and constraints
if {$view eq "netlist"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach sram $level_srams($level) {
    read_lef $platform/lef/$sram.lef
  }
  foreach partition $partitions($level) {
    read_lef [view_file $partition/$partition.lef]
  }

  # Read the kit's cells first, since their Liberty sets the units (ps) in which the SDC is written
  foreach lib $cell_libs {
    read_liberty $lib
  }
  foreach sram $level_srams($level) {
    read_liberty [sram_lib $sram]
  }
  foreach partition $partitions($level) {
    read_liberty [view_file $partition/${partition}_$suffix.lib]
  }

  read_verilog [view_file $level/$level.v]
  if {[catch {link_design $level} result]} {
    stop "the netlist does not link: $result"
  }
  puts "handoff_readback: netlist linked, [llength [get_cells *]] instances"
  read_view "the SPEF" read_spef [view_file $level/${level}_$suffix.spef]
  set sdc_file [view_file $level/$level.$mode.sdc]
  read_view "the SDC" read_sdc $sdc_file

  # Count driven nets that the SPEF leaves without wires
  # A driver whose net reaches no other pin has no wire to extract, so only loaded nets count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set floating 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      stop "unparsed line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    set ends [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      lappend missing $name
    } else {
      incr floating
    }
  }
  puts [format "FIGURE handoff_netlist_unannotated_%s %d" $tag [llength $missing]]
  puts "handoff_readback: $floating drivers without a load have no wires in the SPEF"
  if {[llength $missing] > 0} {
    miss "[llength $missing] loaded nets have no wires in the SPEF: [lrange $missing 0 4]"
  }

  set unread [unread_inputs]
  unconstrained_endpoints $unread 1
  judge_slack

  # Save the clock arrival at each reference pin and the unread inputs, for the model's wrapper
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set handle [open $out_dir/$tag.arrival w]
  puts $handle [list set unread $unread]
  puts $handle [list set constant [constant_outputs]]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      stop "no clock arrival at the reference pin $name"
    }
    puts [format "handoff_readback: clock at %s from %.1f to %.1f ps" $name $early $late]
    puts $handle [list set arrival($name) [list $early $late]]
  }
  close $handle
}

# Read the abstract and timing model into a wrapper timed at the port budgets
if {$view eq "model"} {
  set arrival_file $out_dir/$tag.arrival
  if {![file isfile $arrival_file]} {
    stop "no clock arrivals in $arrival_file: read the netlist view of $corner first"
  }
  source $arrival_file
  set lef_file [view_file $level/$level.lef]
  set lib_file [view_file $level/${level}_$suffix.lib]
  read_lef $tech_lef
  read_lef $lef_file
  foreach lib $cell_libs {
    read_liberty $lib
  }
  read_view "the Liberty view" read_liberty $lib_file

  # Compare the abstract's signal pins with the timing model's
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    stop "the LEF holds no macro $level"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  set lib_pins [liberty_pins $lib_file]
  set lef_only [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set lib_only [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  puts "handoff_readback: [llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in the Liberty view"
  if {[llength $lef_only] + [llength $lib_only] > 0} {
    miss "pins differ, LEF only: [lrange $lef_only 0 4], Liberty only: [lrange $lib_only 0 4]"
  }

  # Write a wrapper that connects every pin to a port of the same name
  set buses {}
  foreach pin $lef_pins {
    set mterm [$master findMTerm $pin]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $pin {}
      dict set directions $pin $direction
    }
  }
  set wrapper $out_dir/${level}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $handle "  [dict get $directions $base] $range$base;"
  }
  puts $handle "  $level u_block ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  if {[catch {link_design ${level}_wrapper} result]} {
    stop "the wrapper does not link with the LEF and Liberty views: $result"
  }
  puts "handoff_readback: wrapper linked, [llength [get_ports *]] ports"

  # Move the budgets from the reference pins to the block's clock pins
  # The timing model holds the clock insertion inside the block, so a budget that counts from a
  # register's clock arrival is shifted by the arrival that the netlist gave at this corner.
  set handle [open [view_file $level/$level.$mode.sdc]]
  set text [string map [list "\\\n" ""] [read $handle]]
  close $handle
  set budgets $out_dir/${tag}_wrapper.sdc
  set handle [open $budgets w]
  set moved 0
  set narrowed 0
  set dropped {}
  foreach line [split $text \n] {
    if {[string match #* $line] || [string match current_design* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
           $line -> command value options reference rest]} {
      if {![info exists arrival($reference)]} {
        stop "no clock arrival for $reference"
      }
      if {[string match *-max* $options]} {
        set shift [lindex $arrival($reference) 1]
      } elseif {[string match *-min* $options]} {
        set shift [lindex $arrival($reference) 0]
      } else {
        stop "a budget with neither -min nor -max: $line"
      }
      set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
      puts $handle [format "%s %.4f %s %s" $command $value $options $rest]
      incr moved
    } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path)(.*?) +-from +(\[get_ports [^\]]+\]) +-to +\[[^\]]*\]( +[0-9.]+)?$} \
                 $line -> command options from value]} {
      # Keep an exception from a port to pins inside the block as one from the port alone
      puts $handle "$command$options -from $from$value"
      incr narrowed
    } elseif {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} {
      lappend dropped [lindex [split $line] 0]
    } else {
      puts $handle $line
    }
  }
  close $handle
  puts "handoff_readback: $moved budgets moved to the clock pins, $narrowed exceptions kept from their ports alone, [llength $dropped] constraints inside the block left out ([lsort -unique $dropped])"
  read_view "the budgets" read_sdc $budgets

  set unread [lmap name $unread {string cat u_block/$name}]
  unconstrained_endpoints $unread 0
  judge_slack

  # Compare the clock-to-output with the slow view's
  # A view written with several corners loaded takes the slow corner's clock-to-output, which then
  # moves only with the wrapper's clock slew (4% at FF), while the kit's TT and FF cells are 25% and
  # more faster than its SS cells.
  set arrivals {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    lappend arrivals [get_property $path arrival]
  }
  if {[llength $arrivals] == 0} {
    stop "no path from a clock to an output"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "FIGURE handoff_model_clock_to_output_ps_%s %.1f" $tag $earliest]
  set handle [open $out_dir/${level}_$suffix.output w]
  puts $handle $earliest
  close $handle
  if {$corner ne "SS"} {
    set slow_file $out_dir/${level}_ss.output
    if {![file isfile $slow_file]} {
      stop "no clock-to-output of the SS view: read it first"
    }
    set handle [open $slow_file]
    set slow [string trim [read $handle]]
    close $handle
    if {$earliest > 0.9 * $slow} {
      miss [format "the %s view's earliest clock-to-output (%.1f ps) is within 10%% of the SS view's (%.1f ps)" $corner $earliest $slow]
    }
  }
}

# Give the verdict
if {$failures > 0} {
  puts "handoff_readback: FAIL $view views of $level, $mode at $corner, $failures misses"
  exit 1
}
puts "handoff_readback: PASS $view views of $level, $mode at $corner"
