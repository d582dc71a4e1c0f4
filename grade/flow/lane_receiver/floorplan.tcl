# Lane partition outline and pins of the 4.8 GS/s grade

# Size the outline from the netlist with scan flops in place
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

# Keep the height that the top's west edge plans for
set utilization 0.50
set rows 76
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($scan_area / $utilization / $height / $site_width))}]
set width [expr {$sites * $site_width}]
puts [format "lane outline %.3f x %.3f um, cells %.1f um2 with scan flops, %d flops" $width $height $scan_area $flop_count]
# Keep one row free at the south and north edges, because the kit cells' wells and the M5 straps
# reach about 23 nm past the rows, which would leave the layout outside its own abstract.
set edge_rows 1
set margin [expr {$edge_rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $width [expr {$height + 2 * $margin}]] \
  -core_area [list 0 $margin $width [expr {$height + $margin}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the converter's pins west and all others east, towards the core
set lane_side [get_ports {lane_clk lane_rst_n lane_data* lane_marker}]
set core_side [get_ports {core_clk core_rst_n align_* aligned lane_hold read_* overflow underflow lane_in_reset scan_* test_mode}]
set_io_pin_constraint -pin_names $lane_side -region left:*
set_io_pin_constraint -pin_names $core_side -region right:*
