# Gray pointer buses, flat

set spread_limit [expr {[info exists ::env(SPREAD_LIMIT_PS)] ? $::env(SPREAD_LIMIT_PS) : 250.0}]
set delay_limit [expr {[info exists ::env(DELAY_LIMIT_PS)] ? $::env(DELAY_LIMIT_PS) : 800.0}]
set pointer_width 4
source $::env(PROJECT_DIR)/scripts/flat_design.tcl
set tag [string tolower $corner]
puts "gray_buses: limits spread $spread_limit ps and delay $delay_limit ps, derates of the constraints kept"

# Read the arrivals of one clock edge at a pin, or stop
# The result holds the early and the late arrivals of the pin's rise and fall, those
# that are timed.
proc edge_arrivals {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    puts "gray_buses: FAIL no arrival of $clock at [get_full_name $pin]: [string map {\n { }} $text]"
    exit 1
  }
  set arrivals {early {} late {}}
  foreach {side value} [list early $rise_early late $rise_late early $fall_early late $fall_late] {
    if {[string is double -strict $value]} {
      dict lappend arrivals $side $value
    }
  }
  if {[dict get $arrivals early] eq {} || [dict get $arrivals late] eq {}} {
    puts "gray_buses: FAIL no timed transition of $clock at [get_full_name $pin]"
    exit 1
  }
  return $arrivals
}

# Name the clock of a register
proc register_clock {cell} {
  set clocks [get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] clocks]
  if {[llength $clocks] != 1} {
    puts "gray_buses: FAIL [get_full_name $cell] is clocked by [llength $clocks] clocks"
    exit 1
  }
  return [get_name [lindex $clocks 0]]
}

# Measure every bus of every copy
set failures 0
set worst_spread 0.0
set worst_delay 0.0
set buses 0
foreach instance $lane_instances {
  regexp {([0-9]+)$} $instance -> lane
  foreach {bus synchronizer source} {write u_write_pointer_sync write_gray read u_read_pointer_sync read_gray} {
    set captures [get_cells -quiet $instance/$synchronizer.stage1*]
    if {[llength $captures] != $pointer_width} {
      puts "gray_buses: FAIL lane $lane $bus pointer has [llength $captures] first stages, not $pointer_width"
      exit 1
    }
    set relative {early {} late {}}
    set delays {}
    foreach capture $captures {
      # Find the register that launches this bit
      set data_pin [get_pins -of_objects $capture -filter "lib_pin_name == D"]
      set launches [get_fanin -to $data_pin -startpoints_only -only_cells]
      if {[llength $launches] != 1 || ![string match "$instance/$source*" [get_full_name [lindex $launches 0]]]} {
        puts "gray_buses: FAIL [get_full_name $data_pin] is launched by [lmap cell $launches {get_full_name $cell}]"
        exit 1
      }
      set launch [lindex $launches 0]
      set launch_clock [register_clock $launch]
      set capture_clock [register_clock $capture]

      # Time the bit from its launch clock pin, and against its capture clock pin
      set data [edge_arrivals $data_pin $launch_clock]
      set launch_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
      set capture_pin [get_pins -of_objects $capture -filter "is_register_clock == 1"]
      set launch_late [tcl::mathfunc::max {*}[dict get [edge_arrivals $launch_pin $launch_clock] late]]
      set capture_clock_arrivals [edge_arrivals $capture_pin $capture_clock]
      set delay [expr {[tcl::mathfunc::max {*}[dict get $data late]] - $launch_late}]
      lappend delays $delay
      set bit_relative {early {} late {}}
      foreach side {early late} {
        set capture_arrival [tcl::mathfunc::max {*}[dict get $capture_clock_arrivals $side]]
        foreach value [dict get $data $side] {
          dict lappend relative $side [expr {$value - $capture_arrival}]
          dict lappend bit_relative $side [expr {$value - $capture_arrival}]
        }
      }
      puts [format "gray_buses: lane %s %s %s -> %s, delay %.1f ps" \
        $lane $bus [get_full_name $launch] [get_full_name $capture] $delay]

      # Give the bit's row for the measurement report
      if {![regexp {stage1\[([0-9]+)\]} [get_full_name $capture] -> bit]} {
        puts "gray_buses: FAIL no bit index in [get_full_name $capture]"
        exit 1
      }
      puts [format "GRAY_BIT %s %s %s %s %s %s %s %s %.1f %.1f %.1f" $tag $lane $bus $bit \
        [get_full_name $launch] $launch_clock [get_full_name $capture] $capture_clock $delay \
        [tcl::mathfunc::max {*}[dict get $bit_relative late]] [tcl::mathfunc::min {*}[dict get $bit_relative early]]]
    }

    # Spread the bits within each side of the analysis
    # Both transitions of every bit count, against the capture clock pin of its own first
    # stage; early and late are not mixed, because the bits share the launch and capture trees.
    set spread 0.0
    foreach side {early late} {
      set values [dict get $relative $side]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    set delay [tcl::mathfunc::max {*}$delays]
    incr buses
    puts [format "FIGURE gray_spread_ps_lane%s_%s_%s %.1f" $lane $bus $tag $spread]
    puts [format "FIGURE gray_delay_ps_lane%s_%s_%s %.1f" $lane $bus $tag $delay]
    puts [format "GRAY_BUS %s %s %s %.1f %.1f" $tag $lane $bus $spread $delay]
    set worst_spread [expr {max($worst_spread, $spread)}]
    set worst_delay [expr {max($worst_delay, $delay)}]
    if {$spread > $spread_limit} {
      puts [format "gray_buses: MISS lane %s %s spread %.1f ps over %.1f ps" $lane $bus $spread $spread_limit]
      incr failures
    }
    if {$delay > $delay_limit} {
      puts [format "gray_buses: MISS lane %s %s delay %.1f ps over %.1f ps" $lane $bus $delay $delay_limit]
      incr failures
    }
  }
}

# Give the verdict
puts [format "FIGURE gray_spread_ps_%s %.1f" $tag $worst_spread]
puts [format "FIGURE gray_delay_ps_%s %.1f" $tag $worst_delay]
if {$parasitics_estimated} {
  puts "gray_buses: NOTE parasitics are estimated in part, so these figures are estimates"
}
if {$buses != 8 || $failures > 0} {
  puts "gray_buses: FAIL at $corner, $buses buses, $failures misses"
  exit 1
}
puts "gray_buses: PASS at $corner, 8 buses"
