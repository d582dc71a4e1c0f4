# Lane partition settings of the 4.8 GS/s grade

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$::env(PROJECT_DIR)/constraints/lane_receiver.func.sdc"}]
set sdc_shift_file $::env(PROJECT_DIR)/constraints/lane_receiver.shift.sdc

# Read no macro views, as the partition holds no macro
proc macro_libs_of {corner} {
  return {}
}

# Route signals below the top's straps
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.62

# Keep 10 ps of hold slack in hand
# Flat timing across the top reads hold inside a partition a few ps worse than the partition alone.
set hold_margin 10

# Build the grid from rails and M5 straps, which are the partition's supply pins
set power_pin_layers M5
set power_mesh 0
set m5_pitch 4.32

# Chain each clock domain's flops on a chain of its own
set scan_domains {
  lane_clk {{scan_in_lane {} scan_out_lane}}
  core_clk {{scan_in_core {} scan_out_core}}
}
set scan_passes {}
