# Synchronizer settling time, flat

# Every synchronizer must keep at least half of its capture clock's period as settling time.
# The kit gives no metastability time constant for its flip-flops, so no failure rate can be
# computed, and the share of the period is judged instead. The rule is set for SS, and a faster
# corner is held to it as well, which it can only meet more easily.
set settling_share [expr {[info exists ::env(SETTLING_SHARE)] ? $::env(SETTLING_SHARE) : 0.5}]
source $::env(PROJECT_DIR)/scripts/flat_design.tcl
set tag [string tolower $corner]
puts "sync_settling: $mode at $corner, least settling time $settling_share of the capture period"

# Synchronizers of the RTL
# lane_receiver.sv instantiates six and kolding_cal.sv one. With four copies of the partition
# the block has 6 x 4 + 1 = 25 synchronizers and (4 + 1 + 1 + 4 + 1 + 1) x 4 + 1 = 49 paths
# from a first stage to its second stage.
set synchronizers {
  u_write_pointer_sync lane core_clk 4
  u_overflow_sync      lane core_clk 1
  u_lane_reset_sync    lane core_clk 1
  u_read_pointer_sync  lane lane_clk 4
  u_aligned_sync       lane lane_clk 1
  u_lane_reset         lane lane_clk 1
  u_core_reset         top  core_clk 1
}
set expected_synchronizers 25
set expected_paths 49

# Find the registers of one stage, keyed by bit
# Scan muxes and inverters carry the stage's name too, so only cells with a clock pin count.
proc stage_registers {prefix stage} {
  set registers {}
  foreach cell [get_cells -quiet $prefix.stage$stage*] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 0} {
      continue
    }
    set name [get_full_name $cell]
    if {![regexp {\.stage[12](\[([0-9]+)\])?} $name -> - bit]} {
      puts "sync_settling: FAIL cannot read the bit of $name"
      exit 1
    }
    if {$bit eq ""} {
      set bit 0
    }
    if {[dict exists $registers $bit]} {
      puts "sync_settling: FAIL $prefix has two stage $stage registers for bit $bit"
      exit 1
    }
    dict set registers $bit $cell
  }
  return $registers
}

# Time every bit of every synchronizer
set failures 0
set found 0
set timed 0
set worst {}
foreach {synchronizer level clock_kind width} $synchronizers {
  set copies [expr {$level eq "lane" ? $lane_instances : [list {}]}]
  foreach instance $copies {
    if {$instance eq ""} {
      set prefix $synchronizer
      set clock core_clk
      set place top
    } else {
      regexp {([0-9]+)$} $instance -> lane
      set prefix $instance/$synchronizer
      set clock [expr {$clock_kind eq "lane_clk" ? "lane_clk$lane" : $clock_kind}]
      set place "lane $lane"
    }

    set first [stage_registers $prefix 1]
    set second [stage_registers $prefix 2]
    if {[dict size $first] != $width || [dict size $second] != $width} {
      puts "sync_settling: FAIL $place $synchronizer has [dict size $first] first and [dict size $second] second stages, not $width"
      exit 1
    }
    incr found

    for {set bit 0} {$bit < $width} {incr bit} {
      if {![dict exists $first $bit] || ![dict exists $second $bit]} {
        puts "sync_settling: FAIL $place $synchronizer has no stage pair for bit $bit"
        exit 1
      }
      set launch [dict get $first $bit]
      set capture [dict get $second $bit]
      set launch_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
      set data_pin [get_pins -of_objects $capture -filter "lib_pin_name == D"]
      if {[llength $data_pin] != 1} {
        puts "sync_settling: FAIL [get_full_name $capture] has no data pin D"
        exit 1
      }

      # Take the setup path between the stages
      set path [lindex [find_timing_paths -from $launch_pin -to $data_pin -path_delay max] 0]
      if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
        puts "sync_settling: FAIL no timed path from [get_full_name $launch_pin] to [get_full_name $data_pin]"
        exit 1
      }
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      if {$start_clock eq "" || $end_clock eq ""
          || [get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock} {
        puts "sync_settling: FAIL the path to [get_full_name $data_pin] is not timed on $clock alone"
        exit 1
      }
      incr timed

      # Judge it against its own clock
      set slack [get_property $path slack]
      set period [get_property [get_clocks $clock] period]
      set limit [expr {$settling_share * $period}]
      puts [format "sync_settling: %s %s bit %d on %s (%.1f ps), settling %.1f ps" \
        $place $synchronizer $bit $clock $period $slack]
      if {$slack < $limit} {
        puts [format "sync_settling: MISS %s %s bit %d settles in %.1f ps, below %.1f ps" \
          $place $synchronizer $bit $slack $limit]
        incr failures
      }
      if {![dict exists $worst $synchronizer] || $slack < [dict get $worst $synchronizer]} {
        dict set worst $synchronizer $slack
      }
    }
  }
}

# Count the second stages of the whole design
# A synchronizer added to the RTL but missing from the list above shows up here.
set second_stages 0
foreach cell [concat [get_cells -quiet *.stage2*] [get_cells -quiet */*.stage2*]] {
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
    incr second_stages
  }
}

# Give the figures and the verdict
foreach {synchronizer level clock_kind width} $synchronizers {
  puts [format "FIGURE sync_settling_ps_%s_%s %.1f" [string range $synchronizer 2 end] $tag [dict get $worst $synchronizer]]
}
puts [format "FIGURE sync_count_%s %d" $tag $found]
puts [format "FIGURE sync_paths_%s %d" $tag $timed]
if {$found != $expected_synchronizers || $timed != $expected_paths || $second_stages != $expected_paths} {
  puts "sync_settling: FAIL found $found synchronizers, $timed timed paths and $second_stages second stages, not $expected_synchronizers, $expected_paths and $expected_paths"
  exit 1
}
if {$parasitics_estimated} {
  puts "sync_settling: NOTE parasitics are estimated in part, so these figures are estimates"
}
if {$failures > 0} {
  puts "sync_settling: FAIL $mode at $corner, $failures misses"
  exit 1
}
puts "sync_settling: PASS $mode at $corner, $found synchronizers"
