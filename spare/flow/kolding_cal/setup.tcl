# Top settings of release 1.4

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

# Keep 30 ps on the paths launched from the gated coefficient copy and pass-2 operands
# The gates launch these banks later than release 1.2 did, and the power plan keeps them gated only
# with 30 ps of setup slack on what they launch.
set recovery_launch_floor 30
set recovery_floor_gates {u_correction.g_entry*.u_coefficient_gate.u_icg u_estimator.u_correlator.u_operand_gate.u_icg}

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

# Insert the spare-cell clusters after global placement, ahead of the scan stitching
# Each cluster goes onto free sites of two rows and is held there (FIRM), so that legalization
# places the other cells around it and no later step pulls its cells apart.
# Grid rows stand 20 um apart, and 11 um apart where the correction pipeline lies, which puts every
# cell within one row pitch of a cluster in x plus y and leaves 5 um and 4 um of the 25 um and
# 15 um limits for the moves of legalization and repair. A cell that the move of a grid point onto
# free rows leaves beyond the inner reach gets a cluster beside it. Repair buffers that land up to
# 6 um beside a correction cell are reached as well.
set spare_pitch 20000
set spare_fast_pitch 11000
set spare_fast_margin 6000
set spare_reach 21000
set spare_fast_reach 11500
proc level_after_global_placement {} {
  uplevel #0 [list source $::env(PROJECT_DIR)/flow/kolding_cal/spares.tcl]
  insert_spare_clusters
}

# Keep the spare flops from the placement's repair once they are on their chains
proc level_after_scan_stitch {} {
  set_spare_flops_dont_touch 1
}
