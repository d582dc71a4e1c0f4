Correlate the square terms with the square less the channel's mean square, P_i >>> 23 of pass 1,
in the estimator, the reference model and the model's self-test, with test blocks at the edges
of the new regressor and a model comparison of the plain and the centered square.

--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -37,6 +37,7 @@
   logic signed [20:0] error_operand;
   logic signed [15:0] reference_operand;
   logic signed [16:0] square_operand;
+  logic        [15:0] square_mean;
   logic signed [15:0] cube_operand;
   logic signed [16:0] square_lag [4];
   logic signed [15:0] cube_lag [4];
@@ -118,10 +119,14 @@
     error_aligned <= error;
   end
 
+  // Remove the channel's mean square, P_i >>> 23 of pass 1, from the square regressor
+  // The mean carries the offset pattern of the error into the square terms.
+  assign square_mean = power_sum[channel_delay[3]][38:23];
+
   always_ff @(posedge clk) begin
     error_operand     <= error_aligned;
     reference_operand <= reference_delay[3];
-    square_operand    <= square_delay[1];
+    square_operand    <= square_delay[1] - signed'({1'b0, square_mean});
     cube_operand      <= cube;
     square_lag[0]     <= square_operand;
     cube_lag[0]       <= cube_operand;
--- a/model/kolding_model.py
+++ b/model/kolding_model.py
@@ -166,6 +166,8 @@
 LAST_VALID = 975
 MINIMUM_POWER_BITS = 26
 CUBIC_POWER_BITS = 36
+# Release 1.0 correlated the square terms with the plain square; False gives its steps
+CENTERED_SQUARE = True
 HADAMARD = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
 
 
@@ -225,11 +227,15 @@
     e2 = np.convolve(e1, ERROR_FILTER)[:z.size]
     q2 = (z * z) >> 15
     q3 = (q2 * z) >> 15
+    square_mean = np.array([channel_power[i] >> 23 for i in range(4)] * (z.size // 4), dtype=np.int64)
+    if not CENTERED_SQUARE:
+        square_mean[:] = 0
+    d2 = q2 - square_mean
     span = np.arange(FIRST_VALID, LAST_VALID + 1)
     correlation = {}
-    for name, regressor in (("g", r), ("h2", q2), ("h3", q3)):
+    for name, regressor in (("g", r), ("h2", d2), ("h3", q3)):
         correlation[name] = [int((regressor[span[span % 4 == i]] * e2[span[span % 4 == i]]).sum()) for i in range(4)]
-    for name, regressor in (("h2_lag", q2), ("h3_lag", q3)):
+    for name, regressor in (("h2_lag", d2), ("h3_lag", q3)):
         correlation[name] = [int((regressor[span[span % 4 == i] - 4] * e2[span[span % 4 == i]]).sum()) for i in range(4)]
 
     # Step shifts normalized by the block power
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -200,14 +200,15 @@
     e2 = recursive_filter(e1)
     q2 = [(v * v) >> 15 for v in z]
     q3 = [(q * v) >> 15 for q, v in zip(q2, z)]
+    d2 = [q - (powers[m % 4] >> 23) for m, q in enumerate(q2)]
     g = [0] * 4
     h = {name: [0] * 4 for name in ("h2", "h3", "h2l", "h3l")}
     for m in range(48, 976):
         i = m % 4
         g[i] += r[m] * e2[m]
-        h["h2"][i] += q2[m] * e2[m]
+        h["h2"][i] += d2[m] * e2[m]
         h["h3"][i] += q3[m] * e2[m]
-        h["h2l"][i] += q2[m - 4] * e2[m]
+        h["h2l"][i] += d2[m - 4] * e2[m]
         h["h3l"][i] += q3[m - 4] * e2[m]
     s_t = min(max(k_t + b - s_e - 7, 0), 47)
     s_2 = min(max(k_p + 2 * b - s_e - 42, 0), 47)
@@ -287,6 +288,30 @@
 check("block power bits at the cubic threshold", status["power_bits"], 36)
 check("cubic steps applied", int(all(steps[7 * i + km.C3] for i in range(4))), 1)
 
+# Square regressor less the channel's mean square
+print("estimator centered square regressor")
+z = np.zeros(1024, dtype=np.int64)
+z[0::4] = 2048
+z[1::4] = -2048
+steps, status = km.process_block(z, np.zeros(1024), km.reset_accumulators(), (0, 0, 0, 0))
+# Every square of channels 0 and 1 equals its channel's mean, P_i >> 23 = 2^30 >> 23 = 128 = q2,
+# so the square correlations are 0 while the cubic ones are not
+check("square steps of a channel of constant magnitude", [steps[7 * i + kind] for i in (0, 1) for kind in (km.C2, km.C2_LAG)], [0] * 4)
+check("square correlations of a channel of constant magnitude", [status["correlation"][name][i] for name in ("h2", "h2_lag") for i in (0, 1)], [0] * 4)
+z = np.zeros(1024, dtype=np.int64)
+z[0::4] = 32767
+z[4] = 0
+z[1::4] = 0
+z[1] = -32768
+steps, status = km.process_block(z, np.zeros(1024), km.reset_accumulators(), (0, 0, 0, 0))
+# Channel 0: 255 squares of 32766 and one 0, mean (255 * 32767^2) >> 23 = 32638, so its regressor
+# runs from -32638 to 128. Channel 1: one square of 32768 and 255 zeros, mean 128, from -128 to 32640.
+check("channel means", [int(v) >> 23 for v in status["powers"][:2]], [32638, 128])
+check("largest and smallest regressor of the block", [int(x) for x in (
+    ((z * z) >> 15)[1] - (status["powers"][1] >> 23), ((z * z) >> 15)[4] - (status["powers"][0] >> 23))], [32640, -32638])
+expected_steps, _ = scalar_block(z, np.zeros(1024, dtype=np.int64), [int(v) for v in km.reset_accumulators()], (0, 0, 0, 0))
+check("full-range regressors, steps against the sample-by-sample form", steps, expected_steps)
+
 # Compare both passes with the sample-by-sample form
 print("estimator blocks against the sample-by-sample form")
 for trial in range(6):
--- /dev/null
+++ b/model/square_regressor.py
@@ -0,0 +1,89 @@
+#!/usr/bin/env python3
+# Centered square regressor
+
+import sys
+
+import numpy as np
+
+import closed_loop as cl
+import kolding_model as km
+import mismatch as mm
+
+SHIFTS = (2, 2, 3, 4)
+BLOCKS = 16
+SQUARE_BOUND = 512
+SQUARE = [7 * channel + kind for channel in range(4) for kind in (km.C2, km.C2_LAG)]
+
+
+def run(level, taps, centered, truth=None, accumulators=None):
+    """Final accumulators, spur in dBFS and output error in LSB rms after the blocks."""
+    km.CENTERED_SQUARE = centered
+    truth = mm.Mismatch() if truth is None else truth
+    tones = mm.multitone(level, seed=7)
+    period = mm.convert(tones, truth, cycles=km.BLOCK_WORDS)
+    final = cl.run(period, BLOCKS, taps, SHIFTS, accumulators=accumulators)[-1]
+    live = km.live_coefficients(final)
+    ideal = mm.convert(tones, mm.NO_MISMATCH, cycles=km.BLOCK_WORDS)
+    spectrum = np.abs(np.fft.rfft(ideal.reshape(-1)))
+    spur = cl.spur_level(period, live, taps, set(np.argsort(spectrum)[-16:].tolist()))
+    samples = np.vstack([period, period])
+    out, _, _ = km.correct(samples, np.ones(samples.shape[0], bool), live, taps)
+    error = out[period.shape[0]:].reshape(-1) / 16.0 - ideal.reshape(-1)
+    error -= error.mean()
+    km.CENTERED_SQUARE = True
+    return live, spur, float(np.sqrt(np.mean(error ** 2)))
+
+
+def square_error(live, truth=None):
+    ideal = mm.ideal_coefficients(mm.Mismatch() if truth is None else truth)
+    return int(np.abs(live[SQUARE] - ideal[SQUARE]).max()), int(np.abs(live[SQUARE]).max())
+
+
+def main():
+    failures = 0
+    taps = km.DEFAULT_TAPS[5][0]
+
+    # Find the cause with the plain square of release 1.0
+    print("square regressor: cause, 5 taps, -30 dBFS, plain square: largest |c2|, |c2'| after 16 blocks")
+    truth = mm.Mismatch()
+    live, _, _ = run(-30.0, taps, False)
+    print(f"square regressor:   from reset                          {square_error(live)[1]:6d} LSB")
+    settled = km.reset_accumulators()
+    for channel in range(4):
+        settled[7 * channel] = mm.ideal_coefficients(truth)[7 * channel] << 8
+    live, _, _ = run(-30.0, taps, False, accumulators=settled)
+    print(f"square regressor:   offsets settled at the start        {square_error(live)[1]:6d} LSB")
+    no_offset = mm.Mismatch(offset=[0.0] * 4)
+    live, _, _ = run(-30.0, taps, False, truth=no_offset)
+    print(f"square regressor:   converter without offset            {square_error(live)[1]:6d} LSB")
+    noise_only = mm.Mismatch(offset=[0.0] * 4, c2=[0.0] * 4, c2_lag=[0.0] * 4)
+    live, _, _ = run(-30.0, taps, False, truth=noise_only)
+    print(f"square regressor:   without offset and square mismatch  {square_error(live)[1]:6d} LSB")
+
+    # Compare the plain and the centered square at both levels and every tap count
+    print("square regressor: level, taps, regressor: c2 error, largest |c2|, spur dBFS, output error LSB rms")
+    for level in (-10.0, -30.0):
+        for count in sorted(km.DEFAULT_TAPS):
+            taps = km.DEFAULT_TAPS[count][0]
+            plain = run(level, taps, False)
+            centered = run(level, taps, True)
+            for name, (live, spur, error) in (("plain", plain), ("centered", centered)):
+                worst, largest = square_error(live)
+                print(f"square regressor: {level:5.0f} dBFS {count:2d} taps {name:8s} {worst:6d} {largest:6d} "
+                      f"{spur:7.2f} {error:6.2f}")
+            if largest > SQUARE_BOUND:
+                print(f"square regressor: FAIL {level:.0f} dBFS, {count} taps: largest square {largest} LSB "
+                      f"beyond the bound of {SQUARE_BOUND}")
+                failures += 1
+            if level == -10.0 and (square_error(centered[0])[0] > square_error(plain[0])[0] or centered[2] > plain[2]):
+                print(f"square regressor: FAIL -10 dBFS, {count} taps: the centered square is worse")
+                failures += 1
+
+    if failures:
+        print(f"square regressor: FAIL ({failures})")
+        sys.exit(1)
+    print("square regressor: PASS")
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Test case generator
 
+import math
 import sys
 from pathlib import Path
 
@@ -150,6 +151,39 @@
     return (status["s_e"] << 16) | (int(status["low_power"]) << 12) | (status["s_t"] << 6) | status["power_bits"]
 
 
+def channel_with_power(rng, power, mean):
+    """256 samples of one channel whose squares sum to power exactly.
+
+    The first six samples square to just below, at and above mean * 2^15, the next 246 are random
+    and the last four make up the rest, found as a sum of four squares.
+    """
+    root = math.isqrt(mean << 15)
+    fixed = [root - 1, -root, root + 1, -(root + 2), math.isqrt((mean + 1) << 15), -math.isqrt((mean + 1) << 15) - 1]
+    while True:
+        spread = min(17 * root // 10, 32767)
+        samples = fixed + [int(v) for v in rng.integers(-spread, spread + 1, size=246)]
+        rest = power - sum(v * v for v in samples)
+        squares = four_squares(rest)
+        if squares is not None:
+            signs = rng.choice([-1, 1], size=4)
+            return np.array(samples + [int(sign * value) for sign, value in zip(signs, squares)], dtype=np.int64)
+
+
+def four_squares(value, parts=4):
+    """Integers of at most 32767 whose squares sum to value, largest first, or None."""
+    if value < 0:
+        return None
+    if parts == 1:
+        root = math.isqrt(value)
+        return [root] if root * root == value and root <= 32767 else None
+    first = min(math.isqrt(value), 32767)
+    for candidate in range(first, max(first - 64, -1), -1):
+        found = four_squares(value - candidate * candidate, parts - 1)
+        if found is not None:
+            return [candidate] + found
+    return None
+
+
 def estimator_blocks():
     """Blocks for a bit-exact check of both passes and the step computation."""
     print("case estimator_block")
@@ -197,6 +231,24 @@
         z, r = cl.capture_block(period, schedule[5][0], km.live_coefficients(history[3]), taps)
         blocks.append((z, r, history[4], CONVERGENCE_SHIFTS))
 
+    # Blocks at the edges of the centered square regressor: a channel's power just below and at a
+    # multiple of 2^23, squares just below, at and above the channel's mean, and the regressor's
+    # largest and smallest values
+    for mean in (200, 4000):
+        z = np.concatenate([channel_with_power(rng, (mean << 23) - 1, mean), channel_with_power(rng, mean << 23, mean),
+                            channel_with_power(rng, (mean << 23) + (1 << 22), mean),
+                            channel_with_power(rng, ((mean + 1) << 23) - 1, mean)]).reshape(4, -1).T.reshape(-1)
+        r = rng.integers(-20000, 20001, size=km.BLOCK_SAMPLES)
+        acc = km.reset_accumulators() + rng.integers(-3000, 3000, size=km.COEFFICIENT_COUNT)
+        blocks.append((z, r, acc, (1, 2, 3, 0)))
+    z = rng.integers(-9000, 9001, size=km.BLOCK_SAMPLES)
+    z[0::4] = 32767
+    z[4 * 100] = 0
+    z[1::4] = 0
+    z[4 * 200 + 1] = -32768
+    r = rng.integers(-32768, 32768, size=km.BLOCK_SAMPLES)
+    blocks.append((z, r, km.reset_accumulators(), (0, 0, 0, 0)))
+
     out_words, ref_words, acc_before, shifts, acc_after, error_words, status_words = [], [], [], [], [], [], []
     for z, r, acc, shift in blocks:
         steps, status = km.process_block(z, r, acc, shift)
