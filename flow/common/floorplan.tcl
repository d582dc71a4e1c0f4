# Floorplan stage

source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl
load_design synth

# Draw the level's outline, macros and pin sides
source $::env(PROJECT_DIR)/flow/$design/floorplan.tcl

# Place pins on the sides that the level asks for
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Insert taps, clear of macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Swap flip-flops for their scan twins
swap_scan_flops

write_db $block_dir/2_floorplan.odb
