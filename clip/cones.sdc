# Timing of the cones' inputs, for the spare-cell mapping

create_clock -name core_clk -period 833

# The valid-gated saturation terms arrive late, at the end of the final sum
set_input_delay 600 -clock core_clk [get_ports {valid_high_n* valid_above_low*}]
set_input_delay 150 -clock core_clk [get_ports {valid_5_n valid_6_n valid_7_n reset_n detect_n* clipped_n status_clear_n status_cycle_n}]
set_input_delay 400 -clock core_clk [get_ports {clip_n response_14_old}]
set_output_delay 0 -clock core_clk [all_outputs]
