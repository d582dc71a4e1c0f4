# Power grid stage

source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_design 2_floorplan

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2 along the rows
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Draw M5 straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.08
add_pdn_connect -grid core -layers {M2 M5}

# Draw M6 straps and the M8 and M9 mesh at the top only
# M6 and M8 both run east-west, so M7 straps under the M9 straps join them. A direct stack from M5
# to M8 left M6 pads wider than the kit's 640 nm and V7 without its enclosure in M7. The via arrays
# of M6 to M7 and M8 to M9 get wider cut pitches, because the default arrays break the kit's via
# spacing rules.
if {$power_mesh} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.32
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Join the SRAMs' M4 supply bars through M5 straps over them
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Join the partitions' M5 supply pins from the M6 straps
set partitions [get_cells -quiet -filter "ref_name == lane_receiver" *]
if {[llength $partitions] > 0} {
  define_pdn_grid -name partition -macro -cells {lane_receiver} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partition -layers {M5 M6}
}

pdngen -failed_via_report $block_dir/power_vias.rpt

# Check that every supply shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $block_dir/power_$net.rpt
}

write_db $block_dir/3_power.odb
write_def $block_dir/3_power.def
