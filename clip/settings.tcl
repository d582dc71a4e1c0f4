# Settings of the metal-only round of release 1.4.1

# Nets of release 1.4 that the cones read, each proved equal to its function in taps.txt
# The table gives each tap's function and polarity, and this list the cone input that it serves. A
# cone input with several nets takes, at each gate, the copy whose driver is nearest. A tap whose
# function and polarity have no input here is not used.
set round_tap_ports {
  valid_sat_hi     inverted valid_high_n
  valid_not_sat_lo equal    valid_above_low
  status           inverted status_cycle_n
  core_rst_sync_n  equal    reset_n
}
set round_taps [dict create]
set tap_file [open [file dirname [info script]]/taps.txt]
foreach line [split [read $tap_file] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign $line channel function polarity net
  foreach {tap_function tap_polarity port} $round_tap_ports {
    if {$function eq $tap_function && $polarity eq $tap_polarity} {
      dict lappend round_taps [expr {$channel eq "-" ? $port : "$port\[$channel\]"}] $net
    }
  }
}
close $tap_file

# Registers of release 1.4 whose outputs (QN) the cones read
set round_register_inputs {
  valid_5_n      {u_correction.valid_delay[5]$_SDFF_PP0_}
  valid_6_n      {u_correction.valid_delay[6]$_SDFF_PP0_}
  valid_7_n      {u_correction.valid_delay[7]$_SDFF_PP0_}
  status_clear_n {u_packet_handler.status_clear$_SDFF_PP0_}
}

# The fix's registers, each a spare flop: the RTL's register, its output (QN) and data as cone
# ports, and the anchors whose centre the flop is taken nearest to
# Each channel's detect stands beside that channel's saturation taps, the combined clip beside
# the detects, and the sticky bit beside the response register that returns it.
set round_registers {
  {u_correction.g_channel[0].clip_detect} {detect_n[0]} {detect_d[0]} {{valid_high_n[0]} {valid_above_low[0]}}
  {u_correction.g_channel[1].clip_detect} {detect_n[1]} {detect_d[1]} {{valid_high_n[1]} {valid_above_low[1]}}
  {u_correction.g_channel[2].clip_detect} {detect_n[2]} {detect_d[2]} {{valid_high_n[2]} {valid_above_low[2]}}
  {u_correction.g_channel[3].clip_detect} {detect_n[3]} {detect_d[3]} {{valid_high_n[3]} {valid_above_low[3]}}
  {u_correction.output_clip} clip_n clip_d {{u_correction.g_channel[0].clip_detect} {u_correction.g_channel[1].clip_detect} {u_correction.g_channel[2].clip_detect} {u_correction.g_channel[3].clip_detect}}
  {u_packet_handler.output_clipped} clipped_n clipped_d {{u_packet_handler.response_data[14]$_SDFFE_PP0P_}}
}

# Release 1.4's register whose data the fix changes: instance, the cones' new data, its old data
set round_changed {
  {u_packet_handler.response_data[14]$_SDFFE_PP0P_} response_14_d response_14_old
}

# Cone inputs on the final sum, whose gates take the nearest spares first and may take SLVT ones
set round_critical_inputs {valid_high_n valid_above_low}
# An SLVT spare is taken on those paths when it lies at most this much farther (DEF units)
set round_slvt_extra 6000

# Repeaters on long connections
# The pitch is derived in the specification from the kit's wire and buffer figures.
set round_repeater_pitch 50


# Bound on the rerouted nets, twice the nets whose pins the fix changes, as the specification derives
set round_rerouted_bound 150
