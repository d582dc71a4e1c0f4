# Flat setup and hold

set slack_limit [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 0.0}]
source $::env(PROJECT_DIR)/scripts/flat_design.tcl
set tag "${mode}_[string tolower $corner]"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "flat_timing: $mode at $corner, least slack $slack_limit ps"

# Say whether a path leans on the typical SRAM views
proc through_sram {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0
        && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Count inner endpoints without a constraint
# Ports are judged by the sign-off command at the top; a pin inside the flat design
# that no constraint reaches would hide a path from this check. An endpoint reached only
# from an unclocked port under a max delay is listed by the report, but is timed.
set failures 0
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set inner {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || [string first / $name] < 0} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
  if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
    lappend inner $name
  }
}
puts [format "FIGURE flat_unconstrained_pins_%s %d" $tag [llength $inner]]
if {[llength $inner] > 0} {
  puts "flat_timing: MISS [llength $inner] inner endpoints without a constraint, for example [lrange $inner 0 4]"
  incr failures
}

# Judge setup, then hold
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "flat_timing: FAIL no $check path at all"
    exit 1
  }
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    puts "flat_timing: FAIL unreadable $check slack ($worst, $total)"
    exit 1
  }
  set path [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  puts [format "flat_timing: worst %s from %s to %s" $check \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[through_sram $path]} {
    puts "flat_timing: NOTE the worst $check path passes an SRAM with a typical view only, so its slack is an estimate"
  }
  puts [format "FIGURE flat_%s_wns_ps_%s %.1f" $check $tag $worst]
  puts [format "FIGURE flat_%s_tns_ps_%s %.1f" $check $tag $total]
  if {$worst < $slack_limit} {
    puts [format "flat_timing: MISS %s slack %.1f ps below %.1f ps" $check $worst $slack_limit]
    incr failures
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded > $report_dir/flat_${check}_$tag.rpt
}

# List the worst paths of each check for the measurement report
# Each path group gives its own worst paths, so five from every group are
# gathered and sorted to find the five worst of the design.
proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  return [get_name $clock]
}
foreach {check side} {setup max hold min} {
  set ranked {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5] {
    lappend ranked [list [get_property $path slack] $path]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $entry slack path
    incr rank
    puts [format "FLAT_PATH %s %s %s %d %.1f %s %s %s %s %d" $mode [string tolower $corner] $check $rank $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [through_sram $path]]
  }
}

# Give the verdict
if {$parasitics_estimated} {
  puts "flat_timing: NOTE parasitics are estimated in part, so these figures are estimates"
}
if {$failures > 0} {
  puts "flat_timing: FAIL $mode at $corner, $failures misses"
  exit 1
}
puts "flat_timing: PASS $mode at $corner"
