# Worst setup paths by class, clock gate enables and gated banks

source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_design $::env(STAGE)
if {$::env(STAGE) ni {synth 2_floorplan 3_power 4_place}} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
if {[info exists ::env(SPEF)]} {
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

# Trace each clock gate to the registers it clocks, through tree buffers and inverters
proc gate_registers {gate} {
  set registers {}
  set pins [list [get_pins $gate/GCLK]]
  while {[llength $pins] > 0} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_clock]} {
        lappend registers [get_full_name $cell]
      }
    }
  }
  return $registers
}

# Read the late rising clock arrival at a register's clock pin
proc clock_arrival {register} {
  set pin [lindex [get_pins -quiet $register/CLK] 0]
  if {$pin eq ""} {
    return ""
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late] || ![string is double -strict $late]} {
    return ""
  }
  return $late
}

# Report the mean clock arrival of a bank and the worst path that it launches
proc report_bank {name registers} {
  set arrivals {}
  foreach register $registers {
    set arrival [clock_arrival $register]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    puts "path_classes: FAIL bank $name has no register with a core_clk arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set path [lindex [find_timing_paths -from [get_cells $registers] -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    set slack unconstrained
    set end ""
  } else {
    set slack [format %.1f [get_property $path slack]]
    set end [point_name [get_property $path endpoint]]
  }
  puts [format "BANK %-58s %4d %8.1f %9s  %s" $name [llength $registers] $mean $slack $end]
}

# Strip the mapped register's suffix, so that banks match across netlists
proc register_base {name} {
  regsub {\$.*$} $name {} name
  return $name
}

# Walk the clock gates: the enable paths, then the banks behind them
set gates [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
set bank_list {}
if {[llength $gates] > 0} {
  puts [format "%-58s %9s  %s" "ENABLE gate" slack_ps "worst path to ENA"]
  foreach gate $gates {
    set path [lindex [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      puts "path_classes: FAIL no setup path reaches $gate/ENA"
      exit 1
    }
    puts [format "ENABLE %-51s %9.1f  %s" $gate [get_property $path slack] [point_name [get_property $path startpoint]]]
  }
  puts [format "%-63s %4s %8s %9s  %s" "BANK gate" regs clock_ps slack_ps "worst path launched"]
  foreach gate $gates {
    set registers [gate_registers $gate]
    if {[llength $registers] == 0} {
      puts "path_classes: FAIL $gate clocks no register"
      exit 1
    }
    report_bank $gate $registers
    lappend bank_list [list $gate [lmap register $registers {register_base $register}]]
  }
}

# Write the banks for a later run on another database
if {[info exists ::env(BANKS_OUT)]} {
  set handle [open $::env(BANKS_OUT) w]
  foreach bank $bank_list {
    puts $handle $bank
  }
  close $handle
  puts "path_classes: [llength $bank_list] banks written to $::env(BANKS_OUT)"
}

# Measure the banks of another database on this one, register by register
if {[info exists ::env(BANKS_IN)]} {
  array set by_base {}
  foreach cell [all_registers -cells] {
    set by_base([register_base [get_full_name $cell]]) [get_full_name $cell]
  }
  set handle [open $::env(BANKS_IN)]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  puts [format "%-63s %4s %8s %9s  %s" "BANK as gated elsewhere" regs clock_ps slack_ps "worst path launched"]
  foreach line $lines {
    lassign $line gate bases
    set registers {}
    foreach base $bases {
      if {![info exists by_base($base)]} {
        puts "path_classes: FAIL register $base of bank $gate is not in this design"
        exit 1
      }
      lappend registers $by_base($base)
    }
    report_bank $gate $registers
  }
}

puts "path_classes: PASS"
