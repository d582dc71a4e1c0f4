# Top settings of release 1.3

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$::env(PROJECT_DIR)/constraints/kolding_cal.func.sdc"}]
set sdc_shift_file $::env(PROJECT_DIR)/constraints/kolding_cal.shift.sdc

# Name the views of the SRAMs and the lane partition
# Each corner reads its own SRAM view, which make scales from the kit's typical one into
# SRAM_VIEW_DIR. The slow and fast views must differ in name, so that both can be loaded.
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  lappend macro_lefs $platform/lef/$sram.lef
}
lappend macro_lefs $::env(PROJECT_DIR)/views/lane_receiver.lef
proc macro_libs_of {corner} {
  set libs {}
  foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    lappend libs $::env(SRAM_VIEW_DIR)/${sram}_[string tolower $corner].lib
  }
  lappend libs $::env(PROJECT_DIR)/views/lane_receiver_[string tolower $corner].lib
  return $libs
}

# Route signals up to M7, and leave M8 and M9 to power
set signal_layers M2-M7
set clock_layers M4-M7
# Spread cells evenly over the L, which holds every region near the block's own utilization
# A target density of 0.60 left the south-east region at 39% and the capture region at 59%.
set place_density uniform
set hold_margin 0

# Keep these margins when power recovery raises thresholds after routing
# The layout's extracted setup slack read 6.6 ps under the sign-off's on the first gated layout, and
# flat timing took 6.4 ps more from the grade's top, so 15 ps here leaves about 15 ps flat. Hold at
# FF reads the same in both, and the top's hold inside the block needs 5 ps.
set recovery_setup_margin 15
set recovery_hold_margin 5

# Build the grid from rails, M5 to M7 straps and an M8 and M9 mesh with the supply pins on M9
set power_pin_layers M9
set power_mesh 1
set m5_pitch 2.16

# Chain the flops: chains 0 to 3 pass through the lanes' own domains, chains 4 to 7 start in the lanes' core side
set scan_passes {}
set core_chains {}
foreach lane {0 1 2 3} {
  set chain [expr {$lane + 4}]
  lappend scan_passes scan_in\[$lane\] u_lane$lane/scan_in_lane u_lane$lane/scan_out_lane scan_out\[$lane\]
  lappend scan_passes scan_in\[$chain\] u_lane$lane/scan_in_core
  lappend core_chains [list scan_in\[$chain\] u_lane$lane/scan_out_core scan_out\[$chain\]]
}
for {set chain 8} {$chain < 16} {incr chain} {
  lappend core_chains [list scan_in\[$chain\] {} scan_out\[$chain\]]
}
set scan_domains [list core_clk $core_chains]
