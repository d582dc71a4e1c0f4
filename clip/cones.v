// Changed cones of release 1.4.1 on release 1.4's nets

module cones (
  input  logic [3:0] valid_high_n,
  input  logic [3:0] valid_above_low,
  input  logic       valid_5_n,
  input  logic       valid_6_n,
  input  logic       valid_7_n,
  input  logic       reset_n,
  input  logic [3:0] detect_n,
  input  logic       clip_n,
  input  logic       clipped_n,
  input  logic       status_clear_n,
  input  logic       status_cycle_n,
  input  logic       response_14_old,
  output logic [3:0] detect_d,
  output logic       clip_d,
  output logic       clipped_d,
  output logic       response_14_d
);

  logic enable_low;
  logic enable_high;
  logic enable_low_n;
  logic enable_high_n;

  // Qualify each channel by the reset and the valid bits of its window and lag
  // Channels 0 and 1 read the sample's own cycle and the one before, channels 2 and 3 the one after too.
  assign enable_low = reset_n && !valid_6_n && !valid_7_n;
  assign enable_high = enable_low && !valid_5_n;

  // Take the saturation from the output register's valid-gated terms
  // valid_high_n is !(valid && sat_high) and valid_above_low is valid && !sat_low, so a sample
  // in a valid cycle lies within the limits when both are high. The taps arrive late in the
  // cycle, so one AND-OR-invert per channel, with the enable on both pins of its second pair,
  // is all that follows them.
  assign enable_low_n = !enable_low;
  assign enable_high_n = !enable_high;

  AOI22x1_ASAP7_75t_L u_detect_0 (.A1(valid_high_n[0]), .A2(valid_above_low[0]), .B1(enable_low_n), .B2(enable_low_n), .Y(detect_d[0]));
  AOI22x1_ASAP7_75t_L u_detect_1 (.A1(valid_high_n[1]), .A2(valid_above_low[1]), .B1(enable_low_n), .B2(enable_low_n), .Y(detect_d[1]));
  AOI22x1_ASAP7_75t_L u_detect_2 (.A1(valid_high_n[2]), .A2(valid_above_low[2]), .B1(enable_high_n), .B2(enable_high_n), .Y(detect_d[2]));
  AOI22x1_ASAP7_75t_L u_detect_3 (.A1(valid_high_n[3]), .A2(valid_above_low[3]), .B1(enable_high_n), .B2(enable_high_n), .Y(detect_d[3]));

  // Combine the channels
  assign clip_d = reset_n && detect_n != 4'hf;

  // Hold the clip until a read status clears it
  assign clipped_d = reset_n && ((!clipped_n && status_clear_n) || !clip_n);

  // Return the sticky bit in the status word, behind the response register's reset
  assign response_14_d = response_14_old || (reset_n && !status_cycle_n && !clipped_n);

endmodule
