# Lane partition outline and pins of the 4.8 GS/s grade

# Measure the cells with scan flops in place
set row_height 0.27
set site_width 0.054
set flop_growth [expr {1.35 - 1.08}]
set cell_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set scan_area [expr {$cell_area + $flop_count * $flop_growth * $row_height}]

# Take the outline and pins of release 1.1's partition
# The top places the converter's pins beside the partition's own, so the grade keeps release 1.1's
# abstract exactly: its width, height and every signal pin's layer and place.
set plan_lef $::env(LANE_PIN_PLAN)
set handle [open $plan_lef]
set plan [read $handle]
close $handle
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $plan -> width die_height
set pin_plan {}
foreach {match name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $plan] {
  if {![string match "*USE SIGNAL*" $body]} {
    continue
  }
  if {![regexp {LAYER (M[0-9]) ;\s+RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $body -> layer x1 y1 x2 y2]} {
    error "no pin shape for $name in $plan_lef"
  }
  lappend pin_plan $name $layer $x1 $y1 $x2 $y2
}
set sites [expr {int(round($width / $site_width))}]
puts [format "lane outline %.3f x %.3f um as release 1.1's, cells %.1f um2 with scan flops (%.1f%% of the rows), %d flops, %d pins" \
  $width $die_height $scan_area [expr {100.0 * $scan_area / ($width * ($die_height - 2 * $row_height))}] $flop_count [expr {[llength $pin_plan] / 6}]]
# Stop where the cells would crowd release 1.1's outline
if {$sites * $site_width < $scan_area / 0.55 / ($die_height - 2 * $row_height)} {
  error "the cells fill more than 55% of release 1.1's outline"
}

# Keep one row free at the south and north edges, because the kit cells' wells and the M5 straps
# reach about 23 nm past the rows, which would leave the layout outside its own abstract.
set margin $row_height
initialize_floorplan -die_area [list 0 0 $width $die_height] \
  -core_area [list 0 $margin $width [expr {$die_height - $margin}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place every signal pin where release 1.1 has it
foreach {name layer x1 y1 x2 y2} $pin_plan {
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
}
if {[llength $pin_plan] / 6 != [llength [get_ports *]]} {
  error "release 1.1's abstract has [expr {[llength $pin_plan] / 6}] signal pins, the netlist [llength [get_ports *]] ports"
}
