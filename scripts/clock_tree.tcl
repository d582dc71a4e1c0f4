# Clock skew and insertion delay, flat

set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
source $::env(PROJECT_DIR)/scripts/flat_design.tcl
set tag [string tolower $corner]

# Measure the tree alone
# The derates of the constraints stand for on-chip variation between paths, which the
# timing checks already count, so they are taken off to give the skew of the tree itself.
unset_timing_derate
puts "clock_tree: derates removed, limits skew $skew_limit ps and insertion $insertion_limit ps"

# Read the arrivals of the rising edge, or stop
# A leaf that sees a rise from the falling edge sits behind an inversion, which no tree here has.
proc rise_arrivals {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]
      || [regexp "\\($clock v\\) r \\d" $text]} {
    puts "clock_tree: FAIL no plain rising arrival of $clock at [get_full_name $pin]: [string map {\n { }} $text]"
    exit 1
  }
  return [list $early $late]
}

# Walk every clock to its leaves
# Clock gates are nodes of the tree, not leaves, so their own clock pins are left out.
set failures 0
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] != 5} {
  puts "clock_tree: FAIL expected 5 clocks, found $clocks"
  exit 1
}
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    puts "clock_tree: FAIL $clock is not propagated"
    exit 1
  }
  set leaves 0
  set early 1e30
  set late -1e30
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    incr leaves
    lassign [rise_arrivals $pin $clock] min max
    set sram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
    if {$min < $early} {
      set early $min
      set early_pin [get_full_name $pin]
      set early_sram $sram
    }
    if {$max > $late} {
      set late $max
      set late_pin [get_full_name $pin]
      set late_sram $sram
    }
  }
  if {$leaves == 0} {
    puts "clock_tree: FAIL $clock reaches no register"
    exit 1
  }
  set skew [expr {$late - $early}]
  puts [format "clock_tree: %s %d leaves, earliest %.1f ps at %s, latest %.1f ps at %s" $clock $leaves $early $early_pin $late $late_pin]
  puts [format "CLOCK_TREE %s %s %d %.1f %s %d %.1f %s %d %.1f" $tag $clock $leaves $early $early_pin $early_sram \
    $late $late_pin $late_sram $skew]
  puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $clock $tag $skew]
  puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $clock $tag $late]
  if {$skew > $skew_limit} {
    puts [format "clock_tree: MISS %s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
    incr failures
  }
  if {$late > $insertion_limit} {
    puts [format "clock_tree: MISS %s insertion %.1f ps over %.1f ps" $clock $late $insertion_limit]
    incr failures
  }
}

# Give the verdict
if {$parasitics_estimated} {
  puts "clock_tree: NOTE parasitics are estimated in part, so these figures are estimates"
}
if {$failures > 0} {
  puts "clock_tree: FAIL at $corner, $failures misses"
  exit 1
}
puts "clock_tree: PASS at $corner"
