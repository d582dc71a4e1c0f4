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

# Judge setup, then hold
set failures 0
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

# Give the verdict
if {$parasitics_estimated} {
  puts "flat_timing: NOTE parasitics are estimated in part, so these figures are estimates"
}
if {$failures > 0} {
  puts "flat_timing: FAIL $mode at $corner, $failures misses"
  exit 1
}
puts "flat_timing: PASS $mode at $corner"
