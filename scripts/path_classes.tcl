# Worst setup paths by class

source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_design $::env(STAGE)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
puts "path_classes: $design at stage $::env(STAGE), corner $corner"

# Name each class by the registers, macros and ports at the ends of its paths
# The first class whose pattern matches the start or the end point takes the path.
set classes {
  lane_side        {u_lane* lane_* u_deskew.*}
  sram_reads       {u_estimator.u_capture.u_* u_error_memory* *fakeram* u_*sram*}
  ports            {cfg_* out_* scan_* core_rst_n}
  polynomial       {u_correction.u_memory_polynomial.*}
  skew_filter      {u_correction.u_skew_differentiator.*}
  offset_gain      {u_correction.u_offset_gain.* u_correction.*}
  products         {u_estimator.u_correlator.u_square* u_estimator.u_correlator.u_cube* u_estimator.u_correlator.u_skew u_estimator.u_correlator.u_skew.*}
  accumulators     {u_estimator.u_accumulators.* u_estimator.u_correlator.*_sum.* u_estimator.u_correlator.u_power.* u_estimator.u_correlator.u_offset.*}
  estimator_other  {u_estimator.*}
  configuration    {u_coefficient_store.* u_packet* u_config*}
}

proc point_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  return $name
}

proc class_of {names} {
  foreach {class patterns} $::classes {
    foreach name $names {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return $class
        }
      }
    }
  }
  return other
}

# Walk the worst endpoints
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 50]
puts "path_classes: [llength $paths] endpoints below 50 ps of slack"
array set worst {}
array set failing {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set start [point_name [get_property $path startpoint]]
  set end [point_name [get_property $path endpoint]]
  set class [class_of [list $end $start]]
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  if {$slack < 0} {
    incr failing($class)
  }
}

# Report one row a class
puts [format "%-16s %10s %9s  %s" class worst_ps failing "worst path"]
foreach {class patterns} [concat $classes {other {}}] {
  if {![info exists worst($class)]} {
    puts [format "%-16s %10s %9s" $class ">50" 0]
    continue
  }
  set count [expr {[info exists failing($class)] ? $failing($class) : 0}]
  puts [format "%-16s %10.1f %9d  %s" $class $worst($class) $count $example($class)]
}
puts "path_classes: PASS"
