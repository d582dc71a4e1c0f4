diff --git a/doc/interface.rst b/doc/interface.rst
index 49cea0a..975b888 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -368,7 +368,10 @@ Status word
    * - ``[13]``
      - alignment retry (the alignment window expired)
      - sticky
-   * - ``[15:14]``
+   * - ``[14]``
+     - output clipped (see `Output clipped`_)
+     - sticky
+   * - ``[15]``
      - 0
      -
    * - ``[23:16]``
@@ -385,6 +388,84 @@ edge. An event that sets a sticky bit at that edge takes precedence over the
 clear, so the bit stays set and the next read status returns it. No event is
 lost between two reads.
 
+Output clipped
+~~~~~~~~~~~~~~
+
+Bit 14 of the status word is set when the final saturation of the correction
+limits an output sample, in either direction. The limited value is
+``v = ((y[n] <<< 4) - ts - P + 8) >>> 4``, the argument of the last
+``sat16`` in the correction equations of the plan. A sample clips when v is
+above 32767 or below -32768. A sample whose v is exactly 32767 or -32768 does
+not clip, and a full-scale word on ``out_data`` does not by itself show a
+clip. The saturations of y and of the differentiator output d never set the
+bit.
+
+A clip counts only when the sample's inputs were all valid. Next to an invalid
+cycle, such as the realignment after a lane reset, part of the differentiator
+window holds zeros, and the skew term alone can drive a full-scale signal past
+the limit. Such a clip is not counted, because it would make the gain control
+back off after every lane reset.
+
+Let output cycle n be the cycle in which the sample is on ``out_data``. The
+differentiator of channel c reads the stream samples 4n + c - K to 4n + c + K,
+and the lag-1 polynomial term reads the sample of channel c in cycle n - 1. A
+clip of channel c in cycle n counts when ``out_valid`` is 1 in every output
+cycle from n + F to n + L, where::
+
+   F = min(-1, floor((c - K) / 4))
+   L = floor((c + K) / 4)
+
+This gives the following cycles for each length of the differentiator.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Taps
+     - Channel 0
+     - Channel 1
+     - Channel 2
+     - Channel 3
+   * - 5
+     - n - 1 to n
+     - n - 1 to n
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+   * - 7
+     - n - 1 to n
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+   * - 9
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+   * - 11
+     - n - 2 to n + 1
+     - n - 1 to n + 1
+     - n - 1 to n + 1
+     - n - 1 to n + 2
+
+A counted clip of a sample that is loaded onto ``out_data`` at core edge N
+sets bit 14 at edge N + 1. A read status accepted at edge A samples and clears
+the status at edge A + 2 (see `Response timing`_). It therefore reports the
+counted clips of samples loaded up to edge A. A clip of a sample loaded at
+edge A + 1 sets the bit at the clearing edge and takes precedence, as for the
+other sticky bits. That read does not show it, the bit stays set, and the next
+read status returns it.
+
+A core reset clears bit 14 from its first edge, together with every register
+between the clip detection and the bit, so no clip of a sample from before or
+during the reset sets the bit after it. The first valid output cycle after a
+reset has an invalid cycle before it, and the earliest sample that can set the
+bit again is in the second valid output cycle. A lane reset does not clear the
+bit.
+
+The receiver's gain control uses bit 14 to back off the analog gain. Each read
+status returns whether any counted clip occurred since the previous read
+status or the core reset, and starts a new interval. You therefore read the
+status once per control interval and reduce the gain when bit 14 is 1.
+
 Estimator word
 ~~~~~~~~~~~~~~
 
@@ -563,6 +644,12 @@ outcome in each case is:
        once its zone becomes active.
    * - read status and a new event on a sticky bit at the same edge
      - The event wins and the bit stays set.
+   * - read status accepted at edge A and a counted clip of a sample loaded
+       onto ``out_data`` at edge A + 1
+     - The clip wins. The next read status returns it, as described in
+       `Output clipped`_.
+   * - core reset and a clip that has not yet set output clipped
+     - The reset wins. Output clipped is 0 when the reset ends.
    * - change to the active slot
      - No effect, as described in `Zone and gain state`_.
    * - change requested while one runs, or any other command during a change
@@ -594,8 +681,9 @@ invalidates every saved set, returns the accumulators and taps to their reset
 values and drops a response that has not been taken. A command that was being
 executed is lost without a response, including a change of slot.
 ``cfg_out_data`` is 0 from the first edge of the reset until the first
-response. Alignment
-starts again by itself after the reset. The lanes keep writing their buffers.
+response, also when the reset meets a read status that has not yet sampled the
+status word. Alignment starts again by itself after the reset. The lanes keep
+writing their buffers.
 
 After ``core_rst_n`` rises, ``cfg_in_ready`` rises in the cycle in which every
 unit behind the command port is out of reset, which is the cycle after the
diff --git a/model/kolding_model.py b/model/kolding_model.py
index 3e8d6dc..ddecc9a 100644
--- a/model/kolding_model.py
+++ b/model/kolding_model.py
@@ -71,13 +71,12 @@ def polynomial_term(y, c2, c3):
     return (square * horner) >> 11
 
 
-def correct(samples, valid, coefficients, taps):
-    """Run the correction pipeline over core cycles.
+def final_sum(samples, valid, coefficients, taps):
+    """Run the correction pipeline over core cycles up to the final saturation.
 
     samples: (M, 4) 12-bit samples, channel 0 earliest; valid: (M,) flags;
     coefficients: 28 signed 16-bit live values; taps: h_1..h_K of the zone.
-    Returns out and ref, both (M, 4), and y.  Rows of invalid cycles carry
-    values that no output port shows.
+    Returns the rounded sum before the final saturation, ref and y, all (M, 4).
     """
     samples = np.asarray(samples, dtype=np.int64)
     valid = np.asarray(valid, dtype=bool)
@@ -113,9 +112,89 @@ def correct(samples, valid, coefficients, taps):
     poly = polynomial_term(y, coefficients[:, C2], coefficients[:, C3])
     poly += polynomial_term(previous, coefficients[:, C2_LAG], coefficients[:, C3_LAG])
 
-    # Final sum, round and saturate
-    out = saturate(((y << 4) - skew - poly + 8) >> 4, 16)
-    return out, ref, y
+    # Final sum and round
+    rounded = ((y << 4) - skew - poly + 8) >> 4
+    return rounded, ref, y
+
+
+def correct(samples, valid, coefficients, taps):
+    """Run the correction pipeline over core cycles.
+
+    Arguments as for final_sum. Returns out and ref, both (M, 4), and y.
+    Rows of invalid cycles carry values that no output port shows.
+    """
+    rounded, ref, y = final_sum(samples, valid, coefficients, taps)
+    return saturate(rounded, 16), ref, y
+
+
+# Output clipped flag
+
+def window_span(channel, tap_count):
+    """First and last core cycle, counted from the sample's own, that the
+    sample's differentiator window and lag-1 polynomial term read."""
+    half = (tap_count - 1) // 2
+    return min(-1, (channel - half) // 4), (channel + half) // 4
+
+
+def window_valid(valid, tap_count):
+    """(M, 4) flags, true where every cycle of the sample's span is valid.
+
+    Cycles before the first row and after the last count as invalid.
+    """
+    valid = np.asarray(valid, dtype=bool)
+    cycles = valid.size
+    result = np.zeros((cycles, CHANNELS), dtype=bool)
+    for channel in range(CHANNELS):
+        oldest, newest = window_span(channel, tap_count)
+        padded = np.concatenate([np.zeros(-oldest, bool), valid, np.zeros(newest, bool)])
+        flags = np.ones(cycles, dtype=bool)
+        for offset in range(oldest, newest + 1):
+            flags &= padded[offset - oldest: offset - oldest + cycles]
+        result[:, channel] = flags
+    return result
+
+
+def output_clips(samples, valid, coefficients, taps):
+    """Find the samples that the final saturation limits and those that set status bit 14.
+
+    Arguments as for final_sum. Returns clipped and counted, both (M, 4), and
+    sets, (M,): clipped marks a valid sample beyond either limit, counted a
+    clipped sample whose window and lag hold only valid cycles, and sets the
+    cycles with a counted sample in any channel.
+    """
+    valid = np.asarray(valid, dtype=bool)
+    rounded, _, _ = final_sum(samples, valid, coefficients, taps)
+    clipped = valid[:, None] & ((rounded > 32767) | (rounded < -32768))
+    counted = clipped & window_valid(valid, 2 * len(taps) + 1)
+    return clipped, counted, counted.any(axis=1)
+
+
+def clipped_reads(set_edges, read_edges, reset_edges=()):
+    """Status bit 14 as each read status returns it.
+
+    set_edges: core edges N after which a counted sample is on out_data;
+    read_edges: edges at which a read status samples the status word;
+    reset_edges: edges at which the core is in reset.
+    Returns the bit of each read, in the order given, and the bit after the
+    last edge of any list.
+    """
+    sets = set(set_edges)
+    reads = set(read_edges)
+    resets = set(reset_edges)
+    returned = {}
+    bit = 0
+    for edge in range(max(sets | reads | resets, default=0) + 2):
+        if edge in reads:
+            returned[edge] = bit
+
+        # Clear on reset, then let a clip win over the read's clear
+        if edge in resets:
+            bit = 0
+            continue
+        shown = edge - 1
+        survived = shown in sets and not (resets & {shown - 1, shown})
+        bit = int((bit and edge not in reads) or survived)
+    return [returned[edge] for edge in read_edges], bit
 
 
 def pack_word(values):
diff --git a/model/test_model.py b/model/test_model.py
index 89a26ea..cc362ef 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -33,6 +33,7 @@ def unity_coefficients():
 def scalar_correct(samples, valid, coefficients, taps):
     # Sample-by-sample form of the equations, written apart from the vector model
     cycles = len(samples)
+    rounded = []
     y = []
     for m in range(cycles):
         for i in range(4):
@@ -63,7 +64,22 @@ def scalar_correct(samples, valid, coefficients, taps):
         result = ((y[n] << 4) - ts - p + 8) >> 4
         out.append(max(-32768, min(32767, result)))
         ref.append(d)
-    return np.array(out).reshape(cycles, 4), np.array(ref).reshape(cycles, 4)
+        rounded.append(result)
+    shape = (cycles, 4)
+    return np.array(out).reshape(shape), np.array(ref).reshape(shape), np.array(rounded).reshape(shape)
+
+
+def scalar_counted(rounded, valid, tap_count):
+    # A clip counts when every stream position that the window and the lag read lies in a valid cycle
+    half = (tap_count - 1) // 2
+    count = 4 * len(valid)
+    counted = []
+    for n in range(count):
+        positions = list(range(n - half, n + half + 1)) + [n - 4]
+        whole = all(0 <= position < count and valid[position // 4] for position in positions)
+        value = int(rounded[n // 4][n % 4])
+        counted.append(whole and (value > 32767 or value < -32768))
+    return np.array(counted).reshape(len(valid), 4)
 
 
 taps7 = km.DEFAULT_TAPS[7][0]
@@ -144,6 +160,91 @@ coefficients[km.coefficient_index(1, km.C2_LAG)] = 32767
 out, ref, y = km.correct([[1024, 1024, 0, 0], [7, 7, 7, 7]], [False, True], coefficients, taps7)
 check("lag-1 term sees zero after an invalid cycle", out[1, 1], 112)
 
+# Span of the window and lag per channel, against the pipeline's cycle arithmetic
+print("output clipped span")
+for tap_count in sorted(km.DEFAULT_TAPS):
+    half = (tap_count - 1) // 2
+    lookahead = (half + 3) // 4
+    spans = []
+    for channel in range(4):
+        newest = (channel + half) // 4
+        oldest = min((4 * lookahead + channel - half) // 4 - lookahead, -1)
+        spans.append((oldest, newest))
+    check(f"{tap_count} taps", [km.window_span(channel, tap_count) for channel in range(4)], spans)
+check("5 taps by channel", [km.window_span(channel, 5) for channel in range(4)],
+      [(-1, 0), (-1, 0), (-1, 1), (-1, 1)])
+check("11 taps by channel", [km.window_span(channel, 11) for channel in range(4)],
+      [(-2, 1), (-1, 1), (-1, 1), (-1, 2)])
+
+
+def clip_trial(channel, sample, c2, valid=(True, True, True), tap_count=5):
+    # Drive one channel through c2 alone, in the middle cycle of a short run
+    coefficients = unity_coefficients()
+    coefficients[km.coefficient_index(channel, km.C2)] = c2
+    samples = np.zeros((len(valid), 4), dtype=np.int64)
+    middle = len(valid) // 2
+    samples[middle, channel] = sample
+    taps = [0] * ((tap_count - 1) // 2)
+    out, _, _ = km.correct(samples, valid, coefficients, taps)
+    clipped, counted, sets = km.output_clips(samples, valid, coefficients, taps)
+    return int(out[middle, channel]), bool(clipped[middle, channel]), bool(counted[middle, channel]), sets
+
+
+# Clip one LSB beyond each limit and stop one LSB inside it, in each channel
+print("output clipped limits")
+for channel in range(4):
+    # y = 32752, q2 = 32736, p = 32736 * c2 >> 11: c2 = -16 gives 32768, c2 = -15 gives 32767
+    check(f"channel {channel} high by one LSB", clip_trial(channel, 2047, -16)[:3], [32767, 1, 1])
+    check(f"channel {channel} at the high limit", clip_trial(channel, 2047, -15)[:3], [32767, 0, 0])
+    # y = -32768, q2 = 32768, p = 16 c2: c2 = 1 gives -32769, c2 = 0 gives -32768
+    check(f"channel {channel} low by one LSB", clip_trial(channel, -2048, 1)[:3], [-32768, 1, 1])
+    check(f"channel {channel} at the low limit", clip_trial(channel, -2048, 0)[:3], [-32768, 0, 0])
+    check(f"channel {channel} sets only its own cycle", clip_trial(channel, 2047, -16)[3], [0, 1, 0])
+
+# Leave the flag clear when the window or the lag reaches an invalid cycle
+print("output clipped window")
+for channel in range(4):
+    check(f"channel {channel}, lag cycle invalid",
+          clip_trial(channel, 2047, -16, (False, True, True))[1:3], [1, 0])
+    check(f"channel {channel}, own cycle invalid", clip_trial(channel, 2047, -16, (True, False, True))[1:3], [0, 0])
+    check(f"channel {channel}, next cycle invalid, 5 taps",
+          clip_trial(channel, 2047, -16, (True, True, False))[2], int(channel < 2))
+    valid = (True, True, True, True, True)
+    check(f"channel {channel}, 11 taps, all valid", clip_trial(channel, -2048, 1, valid, 11)[2], 1)
+    check(f"channel {channel}, 11 taps, two cycles back invalid",
+          clip_trial(channel, -2048, 1, (False, True, True, True, True), 11)[2], int(channel != 0))
+    check(f"channel {channel}, 11 taps, two cycles ahead invalid",
+          clip_trial(channel, -2048, 1, (True, True, True, True, False), 11)[2], int(channel != 3))
+
+# A slow full-scale input with a large skew clips after realignment, and must not set the flag
+coefficients = unity_coefficients()
+coefficients[km.coefficient_index(0, km.SKEW)] = -32768
+samples = np.full((6, 4), 1875, dtype=np.int64)
+valid = [False, True, True, True, True, True]
+out, ref, _ = km.correct(samples, valid, coefficients, km.DEFAULT_TAPS[5][0])
+clipped, counted, sets = km.output_clips(samples, valid, coefficients, km.DEFAULT_TAPS[5][0])
+# d = (3814 * 30000 - 1612 * 30000) >> 15 = 2015, ts = -32768 * 2015 >> 8 = -257920, (480000 + 257920 + 8) >> 4 = 46120
+check("reference of channel 0 after realignment", ref[1, 0], 2015)
+check("skew alone clips channel 0 after realignment", [clipped[1, 0], counted[1, 0]], [1, 0])
+check("no cycle sets the flag", sets, [0] * 6)
+
+def reads_and_bit(*edges):
+    # Bits of the reads, then the bit after the last edge
+    reads, bit = km.clipped_reads(*edges)
+    return reads + [bit]
+
+
+# Set the bit one edge after the sample, clear it on a read, keep a clip at the read's edge
+print("output clipped status bit")
+check("clip after edge 10, reads at 11 and 12", km.clipped_reads([10], [11, 12])[0], [0, 1])
+check("clip at the read's edge wins", reads_and_bit([10], [11, 20]), [0, 1, 0])
+check("read clears the bit", reads_and_bit([10], [12, 20]), [1, 0, 0])
+check("bit holds until read", reads_and_bit([3], [40]), [1, 0])
+check("reset at the setting edge", km.clipped_reads([10], [20], [11])[0], [0])
+check("reset before the sample leaves", km.clipped_reads([10], [20], [9])[0], [0])
+check("reset clears a set bit", km.clipped_reads([10], [30], [20])[0], [0])
+check("clip after the reset ends", km.clipped_reads([22], [30], [20])[0], [1])
+
 # Pack lane entries and unpack them again
 print("lane entries")
 samples = np.array([[1, 2, 3, 4], [-1, -2, -3, -4], [2047, -2048, 0, 5], [6, 7, 8, 9]])
@@ -166,9 +267,14 @@ for trial in range(12):
     if trial % 2:
         coefficients = unity_coefficients() + rng.integers(-3000, 3000, size=km.COEFFICIENT_COUNT)
     out, ref, _ = km.correct(samples, valid, coefficients, taps)
-    expected_out, expected_ref = scalar_correct(samples, valid, coefficients, taps)
+    expected_out, expected_ref, expected_rounded = scalar_correct(samples, valid, coefficients, taps)
     check(f"trial {trial}, {2 * len(taps) + 1} taps, outputs", out[valid], expected_out[valid])
     check(f"trial {trial}, {2 * len(taps) + 1} taps, references", ref[valid], expected_ref[valid])
+    _, counted, sets = km.output_clips(samples, valid, coefficients, taps)
+    expected_counted = scalar_counted(expected_rounded, valid, 2 * len(taps) + 1)
+    check(f"trial {trial}, {2 * len(taps) + 1} taps, counted clips ({int(expected_counted.sum())})",
+          counted, expected_counted)
+    check(f"trial {trial}, {2 * len(taps) + 1} taps, cycles that set the flag", sets, expected_counted.any(axis=1))
 
 
 def recursive_filter(values):
diff --git a/rtl/correction_pipeline.sv b/rtl/correction_pipeline.sv
index 3328873..e980e44 100644
--- a/rtl/correction_pipeline.sv
+++ b/rtl/correction_pipeline.sv
@@ -17,7 +17,8 @@ module correction_pipeline #(
   output logic                    out_valid_raw,
   output logic [63:0]             capture_out,
   output logic [63:0]             capture_ref,
-  output logic                    capture_valid
+  output logic                    capture_valid,
+  output logic                    output_clip
 );
 
   localparam int CHANNELS = 4;
@@ -156,6 +157,7 @@ module correction_pipeline #(
 
   logic [63:0] corrected;
   logic [63:0] reference_delay [1:REFERENCE_DELAY];
+  logic [CHANNELS-1:0] channel_clip;
 
   for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
     logic signed [15:0] sample;
@@ -165,6 +167,14 @@ module correction_pipeline #(
     logic signed [24:0] total;
     logic signed [20:0] rounded;
 
+    // Cycles that the sample's window and lags reach, from its own cycle
+    localparam int NEWEST = (channel + TAP_COUNT) / 4;
+    localparam int WINDOW_OLDEST = (4 * LOOKAHEAD + channel - TAP_COUNT) / 4 - LOOKAHEAD;
+    localparam int OLDEST = WINDOW_OLDEST < -1 ? WINDOW_OLDEST : -1;
+
+    logic window_valid;
+    logic clip_detect;
+
     assign sample = y_history[HISTORY][16*channel +: 16];
     assign channel_polynomial = polynomial[22*channel +: 22];
     assign channel_skew_term = skew_term[24*channel +: 24];
@@ -192,6 +202,19 @@ module correction_pipeline #(
         corrected[16*channel +: 16] <= 16'(rounded);
       end
     end
+
+    assign window_valid = &valid_delay[5+LOOKAHEAD-OLDEST : 5+LOOKAHEAD-NEWEST];
+
+    // Register a clip of a sample whose window and lags were all valid
+    always_ff @(posedge core_clk) begin
+      if (!core_rst_n) begin
+        clip_detect <= 1'b0;
+      end else begin
+        clip_detect <= window_valid && (rounded > 21'sd32767 || rounded < -21'sd32768);
+      end
+    end
+
+    assign channel_clip[channel] = clip_detect;
   end
 
   // Load the output register
@@ -199,6 +222,15 @@ module correction_pipeline #(
     out_data <= corrected;
   end
 
+  // Combine the channels' clips beside the output register
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      output_clip <= 1'b0;
+    end else begin
+      output_clip <= |channel_clip;
+    end
+  end
+
   assign out_valid_raw = valid_delay[VALID_DEPTH];
   assign capture_out   = out_data;
   assign capture_valid = valid_delay[VALID_DEPTH];
diff --git a/rtl/kolding_cal.sv b/rtl/kolding_cal.sv
index 6e91786..5cea864 100644
--- a/rtl/kolding_cal.sv
+++ b/rtl/kolding_cal.sv
@@ -212,6 +212,7 @@ module kolding_cal #(
   logic [63:0]             capture_out;
   logic [63:0]             capture_ref;
   logic                    capture_valid;
+  logic                    output_clip;
 
   correction_pipeline #(
     .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
@@ -229,7 +230,8 @@ module kolding_cal #(
     .out_valid_raw (out_valid_raw),
     .capture_out   (capture_out),
     .capture_ref   (capture_ref),
-    .capture_valid (capture_valid)
+    .capture_valid (capture_valid),
+    .output_clip   (output_clip)
   );
 
   // Drop the output valid in the cycle the core reset is asserted
@@ -354,6 +356,7 @@ module kolding_cal #(
     .lane_in_reset      (status_lane_in_reset),
     .align_retry_sticky (status_align_retry),
     .status_clear       (status_clear),
+    .output_clip        (output_clip),
     .swap_request       (swap_request),
     .tap_write          (tap_write),
     .tap_read           (tap_read),
diff --git a/rtl/packet_handler.sv b/rtl/packet_handler.sv
index b86e29b..ff0718f 100644
--- a/rtl/packet_handler.sv
+++ b/rtl/packet_handler.sv
@@ -37,6 +37,9 @@ module packet_handler #(
   input  logic        align_retry_sticky,
   output logic        status_clear,
 
+  // Correction output
+  input  logic        output_clip,
+
   // Coefficient store
   output logic        swap_request,
   output logic        tap_write,
@@ -95,6 +98,7 @@ module packet_handler #(
   logic [23:0] state_word;
   logic [23:0] status_word;
   logic [23:0] block_word;
+  logic        output_clipped;
 
   // Gate the handshake outputs with the asynchronous reset
   output_gate u_ready_gate (
@@ -124,8 +128,8 @@ module packet_handler #(
   assign same_slot   = slot == active_slot;
 
   assign state_word  = {8'h00, saved_valid, 4'h0, freeze, active_slot};
-  assign status_word = {block_count, 2'b00, align_retry_sticky, lane_in_reset, underflow_sticky,
-                        overflow_sticky, aligned};
+  assign status_word = {block_count, 1'b0, output_clipped, align_retry_sticky, lane_in_reset,
+                        underflow_sticky, overflow_sticky, aligned};
   assign block_word  = {10'h000, block_busy, block_low_power, block_shift, block_power};
 
   // Strobe the coefficient store in the execute cycle
@@ -227,6 +231,16 @@ module packet_handler #(
     end
   end
 
+  // Hold a clip of the corrected output until a read status clears it
+  // A clip at the clearing edge sets the bit again, as the deskew's sticky bits do.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      output_clipped <= 1'b0;
+    end else begin
+      output_clipped <= (output_clipped && !status_clear) || output_clip;
+    end
+  end
+
   // Execute the command and form its response
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
