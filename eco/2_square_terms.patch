Correct the square terms at low level, in the estimator, the reference model, the model's
self-test, the test case generator and its notes, with a model script that finds the cause and
derives the square power:
- correlate the square terms with the square less the channel's mean square, P_i >>> 23 of pass 1;
- hold the c2 and c2' steps of a block below the square power, B < 36.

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
--- a/rtl/step_normalizer.sv
+++ b/rtl/step_normalizer.sv
@@ -27,6 +27,9 @@
   // Blocks below CUBIC_POWER hold the cubic steps at 0, because the converter's cubic
   // distortion there lies below the quantization noise and the correlation follows the noise
   localparam logic [5:0] CUBIC_POWER = 6'd36;
+  // Blocks below SQUARE_POWER take the largest square shift, which rounds every square
+  // correlation (44 bits) to a step of 0, for the same reason as the cubic steps
+  localparam logic [5:0] SQUARE_POWER = 6'd36;
 
   logic [4:0]         offset_shift;
   logic [4:0]         gain_shift;
@@ -80,7 +83,8 @@
       offset_shift <= step_shift[4:0];
       gain_shift   <= step_shift[9:5];
       skew_shift   <= clamp_shift(10'(step_shift[14:10]) + 10'(power_bits) - 10'(error_shift) - 10'sd7);
-      square_shift <= clamp_shift(10'(step_shift[19:15]) + 10'(2 * power_bits) - 10'(error_shift) - 10'sd42);
+      square_shift <= (power_bits < SQUARE_POWER) ? 6'd47
+                    : clamp_shift(10'(step_shift[19:15]) + 10'(2 * power_bits) - 10'(error_shift) - 10'sd42);
       cube_shift   <= clamp_shift(10'(step_shift[19:15]) + 10'(3 * power_bits) - 10'(error_shift) - 10'sd82);
       low_power    <= power_bits < MINIMUM_POWER;
       cubic_held   <= power_bits < CUBIC_POWER;
--- a/model/kolding_model.py
+++ b/model/kolding_model.py
@@ -166,6 +166,9 @@
 LAST_VALID = 975
 MINIMUM_POWER_BITS = 26
 CUBIC_POWER_BITS = 36
+SQUARE_POWER_BITS = 36
+# Release 1.0 correlated the square terms with the plain square; False gives its steps
+CENTERED_SQUARE = True
 HADAMARD = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
 
 
@@ -225,11 +228,15 @@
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
@@ -238,6 +245,7 @@
     s_3 = min(max(k_p + 3 * b - s_e - 82, 0), 47)
     low_power = b < MINIMUM_POWER_BITS
     cubic_held = b < CUBIC_POWER_BITS
+    square_held = b < SQUARE_POWER_BITS
 
     # Mean return of the common gain and skew
     c_g = rhaz(sum(acc[7 * i + GAIN] for i in range(4)) - 4 * (GAIN_ONE << 8), 2)
@@ -262,15 +270,17 @@
             steps[7 * i + SKEW] = saturate_int(-c_t, 24)
             continue
         steps[7 * i + SKEW] = saturate_int(rhaz(weighted[i], s_t) - c_t, 24)
-        steps[7 * i + C2] = saturate_int(rhaz(correlation["h2"][i], s_2), 24)
-        steps[7 * i + C2_LAG] = saturate_int(rhaz(correlation["h2_lag"][i], s_2), 24)
+        if not square_held:
+            steps[7 * i + C2] = saturate_int(rhaz(correlation["h2"][i], s_2), 24)
+            steps[7 * i + C2_LAG] = saturate_int(rhaz(correlation["h2_lag"][i], s_2), 24)
         if cubic_held:
             continue
         steps[7 * i + C3] = saturate_int(rhaz(correlation["h3"][i], s_3), 24)
         steps[7 * i + C3_LAG] = saturate_int(rhaz(correlation["h3_lag"][i], s_3), 24)
 
     status = {"width": width, "s_e": s_e, "power_bits": b, "s_t": s_t, "s_2": s_2, "s_3": s_3,
-              "low_power": low_power, "cubic_held": cubic_held, "c_g": c_g, "c_t": c_t, "e1": e1, "e2": e2,
+              "low_power": low_power, "cubic_held": cubic_held, "square_held": square_held, "c_g": c_g, "c_t": c_t,
+              "e1": e1, "e2": e2,
               "sums": channel_sum, "powers": channel_power, "correlation": correlation}
     return steps, status
 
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
@@ -224,7 +225,7 @@
         if b < 26:
             row += [sat(-c_t), 0, 0, 0, 0]
         elif b < 36:
-            row += [sat(km.rhaz(u, s_t) - c_t), sat(km.rhaz(h["h2"][i], s_2)), 0, sat(km.rhaz(h["h2l"][i], s_2)), 0]
+            row += [sat(km.rhaz(u, s_t) - c_t), 0, 0, 0, 0]
         else:
             row += [sat(km.rhaz(u, s_t) - c_t), sat(km.rhaz(h["h2"][i], s_2)), sat(km.rhaz(h["h3"][i], s_3)),
                     sat(km.rhaz(h["h2l"][i], s_2)), sat(km.rhaz(h["h3l"][i], s_3))]
@@ -273,19 +274,48 @@
 check("gain mean return", steps[8], 8192 - 250)
 check("polynomial steps below the minimum power", steps[3:7], [0, 0, 0, 0])
 
-# Blocks of uniform noise just below and at the cubic power threshold
-print("estimator cubic power threshold")
+# Blocks of uniform noise just below and at the cubic and square power threshold
+print("estimator cubic and square power threshold")
 noise = np.random.default_rng(5)
 r = noise.integers(-3000, 3001, size=1024)
 z = noise.integers(-8000, 8001, size=1024)
 steps, status = km.process_block(z, r, km.reset_accumulators(), (0, 0, 0, 0))
 check("block power bits below the cubic threshold", status["power_bits"], 35)
 check("cubic steps held", [steps[7 * i + kind] for i in range(4) for kind in (km.C3, km.C3_LAG)], [0] * 8)
-check("square steps still applied", int(all(steps[7 * i + km.C2] for i in range(4))), 1)
+check("square steps held below the square power", [steps[7 * i + kind] for i in range(4) for kind in (km.C2, km.C2_LAG)], [0] * 8)
+check("square correlations of the held block", int(all(status["correlation"]["h2"][i] for i in range(4))), 1)
 z = noise.integers(-12000, 12001, size=1024)
 steps, status = km.process_block(z, r, km.reset_accumulators(), (0, 0, 0, 0))
 check("block power bits at the cubic threshold", status["power_bits"], 36)
 check("cubic steps applied", int(all(steps[7 * i + km.C3] for i in range(4))), 1)
+check("square steps applied at the square power", int(all(steps[7 * i + km.C2] for i in range(4))), 1)
+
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
+z[0::4] = -32768
+z[4 * 100] = 0
+z[1::4] = 0
+z[4 * 100 + 1] = -32768
+z[2::4] = -32768
+r = np.random.default_rng(9).integers(-32768, 32768, size=1024)
+steps, status = km.process_block(z, r, km.reset_accumulators(), (0, 0, 0, 0))
+# Channel 0: 255 squares of 32768 and one 0, mean (255 * 2^30) >> 23 = 32640, so its regressor is
+# -32640 at word 100. Channel 1: one square of 32768 and 255 zeros, mean 128, so 32640 at word 100.
+# Channel 2 holds 2^38, the largest power, whose mean 32768 needs bit 38 of the sum.
+check("channel means", [int(v) >> 23 for v in status["powers"][:3]], [32640, 128, 32768])
+d2 = ((z * z) >> 15) - np.array([int(v) >> 23 for v in status["powers"]] * 256)
+check("smallest and largest regressor, inside the correlation window", [int(d2[400]), int(d2[401])], [-32640, 32640])
+expected_steps, _ = scalar_block(z, r, [int(v) for v in km.reset_accumulators()], (0, 0, 0, 0))
+check("full-range regressors, steps against the sample-by-sample form", steps, expected_steps)
 
 # Compare both passes with the sample-by-sample form
 print("estimator blocks against the sample-by-sample form")
--- /dev/null
+++ b/model/square_regressor.py
@@ -0,0 +1,151 @@
+#!/usr/bin/env python3
+# Square terms at low level
+
+import math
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
+LONG_BLOCKS = 160
+SQUARE_BOUND = 512
+SQUARE = [7 * channel + kind for channel in range(4) for kind in (km.C2, km.C2_LAG)]
+QUANTIZATION_NOISE = 1 / math.sqrt(12)
+LOW_LEVELS = (-30.0, -32.0, -34.0, -36.0, -38.0, -41.0)
+
+
+def run(level, taps, centered, threshold, truth=None, accumulators=None, blocks=BLOCKS, held=False):
+    """Final accumulators, spur in dBFS and output error in LSB rms after the blocks."""
+    km.CENTERED_SQUARE = centered
+    km.SQUARE_POWER_BITS = 99 if held else threshold
+    truth = mm.Mismatch() if truth is None else truth
+    tones = mm.multitone(level, seed=7)
+    period = mm.convert(tones, truth, cycles=km.BLOCK_WORDS)
+    final = cl.run(period, blocks, taps, SHIFTS, accumulators=accumulators)[-1]
+    live = km.live_coefficients(final)
+    ideal = mm.convert(tones, mm.NO_MISMATCH, cycles=km.BLOCK_WORDS)
+    spectrum = np.abs(np.fft.rfft(ideal.reshape(-1)))
+    spur = cl.spur_level(period, live, taps, set(np.argsort(spectrum)[-16:].tolist()))
+    samples = np.vstack([period, period])
+    out, _, _ = km.correct(samples, np.ones(samples.shape[0], bool), live, taps)
+    error = out[period.shape[0]:].reshape(-1) / 16.0 - ideal.reshape(-1)
+    error -= error.mean()
+    return live, spur, float(np.sqrt(np.mean(error ** 2)))
+
+
+def square_error(live, truth=None):
+    """Largest square error and largest square coefficient, in coefficient LSB."""
+    ideal = mm.ideal_coefficients(mm.Mismatch() if truth is None else truth)
+    return int(np.abs(live[SQUARE] - ideal[SQUARE]).max()), int(np.abs(live[SQUARE]).max())
+
+
+def block_power(level):
+    """log2 of the block power P of one period at the level, without correction."""
+    samples = mm.convert(mm.multitone(level, seed=7), mm.Mismatch(), cycles=km.BLOCK_WORDS) * 16
+    return math.log2(float(np.sum(samples.astype(float) ** 2)))
+
+
+def square_distortion(level):
+    """rms of the converter's square terms at the quantizer, less each channel's mean, in LSB."""
+    tones = mm.multitone(level, seed=7)
+    without = mm.Mismatch(c2=[0.0] * 4, c2_lag=[0.0] * 4)
+    difference = mm.analog(tones, mm.Mismatch(), km.BLOCK_WORDS) - mm.analog(tones, without, km.BLOCK_WORDS)
+    difference -= difference.mean(axis=0)
+    return float(np.sqrt(np.mean(difference ** 2)))
+
+
+def main():
+    failures = 0
+    threshold = km.SQUARE_POWER_BITS
+    taps = km.DEFAULT_TAPS[5][0]
+
+    # Find the cause at -30 dBFS with the plain square and no power rule, as in release 1.0
+    print("square terms: cause, 5 taps, -30 dBFS, plain square, no square power: largest |c2|, |c2'| after 16 blocks")
+    truth = mm.Mismatch()
+    live, _, _ = run(-30.0, taps, False, 0)
+    print(f"square terms:   from reset                          {square_error(live)[1]:6d} LSB")
+    settled = km.reset_accumulators()
+    for channel in range(4):
+        settled[7 * channel] = mm.ideal_coefficients(truth)[7 * channel] << 8
+    live, _, _ = run(-30.0, taps, False, 0, accumulators=settled)
+    print(f"square terms:   offsets settled at the start        {square_error(live)[1]:6d} LSB")
+    live, _, _ = run(-30.0, taps, False, 0, truth=mm.Mismatch(offset=[0.0] * 4))
+    print(f"square terms:   converter without offset            {square_error(live)[1]:6d} LSB")
+    live, _, _ = run(-30.0, taps, False, 0, truth=mm.Mismatch(offset=[0.0] * 4, c2=[0.0] * 4, c2_lag=[0.0] * 4))
+    print(f"square terms:   without offset and square mismatch  {square_error(live)[1]:6d} LSB")
+
+    # Below -30 dBFS the centered square alone follows the noise
+    print("square terms: centered square, no square power: level, B of the first block, largest |c2|, |c2'|")
+    for level in LOW_LEVELS:
+        live, _, _ = run(level, taps, True, 0)
+        print(f"square terms:   {level:5.0f} dBFS  B {int(block_power(level)) + 1:2d}  {square_error(live)[1]:6d} LSB")
+
+    # Derive the square power from the level where the square distortion reaches the noise
+    crossing = None
+    for level in np.arange(-40.0, -5.0, 0.05):
+        if square_distortion(level) >= QUANTIZATION_NOISE:
+            crossing = block_power(level)
+            print(f"square terms: square distortion reaches the noise of {QUANTIZATION_NOISE:.3f} LSB rms at "
+                  f"{level:.2f} dBFS, log2 P = {crossing:.2f}")
+            break
+    if crossing is None:
+        print("square terms: FAIL the square distortion never reaches the noise")
+        sys.exit(1)
+    derived = math.ceil(crossing) + 1
+    print(f"square terms: lowest B whose every block lies above that power: {derived}")
+    if threshold != derived:
+        print(f"square terms: FAIL the square power {threshold} differs from the derived {derived}")
+        failures += 1
+
+    # Compare release 1.0 with release 1.1 at every tap count
+    print("square terms: level, taps, release: c2 error, largest |c2|, spur dBFS, output error LSB rms")
+    for level in (-10.0,) + LOW_LEVELS:
+        for count in sorted(km.DEFAULT_TAPS):
+            taps = km.DEFAULT_TAPS[count][0]
+            before = run(level, taps, False, 0)
+            after = run(level, taps, True, threshold)
+            for name, (live, spur, error) in (("1.0", before), ("1.1", after)):
+                worst, largest = square_error(live)
+                print(f"square terms: {level:5.0f} dBFS {count:2d} taps {name} {worst:6d} {largest:6d} "
+                      f"{spur:7.2f} {error:6.2f}")
+            largest = square_error(after[0])[1]
+            if largest > SQUARE_BOUND:
+                print(f"square terms: FAIL {level:.0f} dBFS, {count} taps: largest square {largest} LSB "
+                      f"beyond the bound of {SQUARE_BOUND}")
+                failures += 1
+            if level == -10.0:
+                free = run(level, taps, True, 0)
+                if any(not np.array_equal(a, b) for a, b in zip(after[0], free[0])):
+                    print(f"square terms: FAIL -10 dBFS, {count} taps: the square power acts")
+                    failures += 1
+                if square_error(after[0])[0] > square_error(before[0])[0] or after[2] > before[2]:
+                    print(f"square terms: FAIL -10 dBFS, {count} taps: release 1.1 is worse")
+                    failures += 1
+
+    # The square loop is slow: show its direction over a long run at -10 dBFS
+    taps = km.DEFAULT_TAPS[5][0]
+    held, _, _ = run(-10.0, taps, True, threshold, held=True)
+    moving, _, _ = run(-10.0, taps, True, threshold, blocks=LONG_BLOCKS)
+    ideal = mm.ideal_coefficients(truth)[SQUARE]
+    print(f"square terms: -10 dBFS, 5 taps, square steps held at 0: square error {square_error(held)[0]} LSB")
+    print(f"square terms: -10 dBFS, 5 taps, after {LONG_BLOCKS} blocks: c2, c2' {moving[SQUARE].tolist()}, "
+          f"ideal {ideal.tolist()}, square error {square_error(moving)[0]} LSB")
+    if not np.all(np.sign(moving[SQUARE]) == np.sign(ideal)):
+        print("square terms: FAIL the square coefficients do not move toward the mismatch")
+        failures += 1
+
+    km.CENTERED_SQUARE = True
+    km.SQUARE_POWER_BITS = threshold
+    if failures:
+        print(f"square terms: FAIL ({failures})")
+        sys.exit(1)
+    print("square terms: PASS")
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
 
@@ -150,6 +151,45 @@
     return (status["s_e"] << 16) | (int(status["low_power"]) << 12) | (status["s_t"] << 6) | status["power_bits"]
 
 
+def square_root_of(square):
+    """Smallest magnitude whose square, shifted right by 15, equals square."""
+    return math.isqrt((square << 15) - 1) + 1
+
+
+def channel_with_power(rng, power, mean):
+    """256 samples of one channel whose squares sum to power exactly.
+
+    Samples 12 to 17, the first words of the correlation range, square to mean - 1, mean and
+    mean + 1 after the shift, with both signs. The others are random, and the last four make up
+    the rest, found as a sum of four squares.
+    """
+    fixed = [sign * square_root_of(mean + offset) for offset in (-1, 0, 1) for sign in (1, -1)]
+    spread = min(17 * square_root_of(mean) // 10, 32767)
+    while True:
+        random = [int(v) for v in rng.integers(-spread, spread + 1, size=246)]
+        samples = random[:12] + fixed + random[12:]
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
@@ -197,6 +237,25 @@
         z, r = cl.capture_block(period, schedule[5][0], km.live_coefficients(history[3]), taps)
         blocks.append((z, r, history[4], CONVERGENCE_SHIFTS))
 
+    # Blocks at the edges of the centered square regressor: a channel's power just below and at a
+    # multiple of 2^23, squares just below, at and above the channel's mean, and the regressor's
+    # largest and smallest values inside the correlation range, with the largest power of a channel
+    for mean in (1100, 4000):
+        z = np.concatenate([channel_with_power(rng, (mean << 23) - 1, mean), channel_with_power(rng, mean << 23, mean),
+                            channel_with_power(rng, (mean << 23) + (1 << 22), mean),
+                            channel_with_power(rng, ((mean + 1) << 23) - 1, mean)]).reshape(4, -1).T.reshape(-1)
+        r = rng.integers(-20000, 20001, size=km.BLOCK_SAMPLES)
+        acc = km.reset_accumulators() + rng.integers(-3000, 3000, size=km.COEFFICIENT_COUNT)
+        blocks.append((z, r, acc, (1, 2, 3, 0)))
+    z = rng.integers(-9000, 9001, size=km.BLOCK_SAMPLES)
+    z[0::4] = -32768
+    z[4 * 100] = 0
+    z[1::4] = 0
+    z[4 * 200 + 1] = -32768
+    z[2::4] = -32768
+    r = rng.integers(-32768, 32768, size=km.BLOCK_SAMPLES)
+    blocks.append((z, r, km.reset_accumulators(), (0, 0, 0, 0)))
+
     out_words, ref_words, acc_before, shifts, acc_after, error_words, status_words = [], [], [], [], [], [], []
     for z, r, acc, shift in blocks:
         steps, status = km.process_block(z, r, acc, shift)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -194,7 +194,8 @@
 
 An accumulator whose tolerance would exceed 1024 coefficient LSB is not
 checked. No accumulator of either case is above it. In ``converge_low`` every
-block is below the estimator's cubic power, so c3 and c3' stay at 0.
+block is below the estimator's cubic and square power, so c2, c3, c2' and c3'
+stay at 0.
 
 Estimator blocks
 ----------------
@@ -239,7 +240,7 @@
      - s_e in ``[19:16]``, low power in ``[12]``, s_t in ``[11:6]`` and B in
        ``[5:0]``
 
-``case.svh`` gives ``BLOCKS`` (11). Blocks 0 to 3 are the first and sixth
+``case.svh`` gives ``BLOCKS`` (14). Blocks 0 to 3 are the first and sixth
 blocks of the closed loop at -10 dBFS and at -30 dBFS. Block 4 holds
 full-range samples with every accumulator at a limit and all shifts 0, so the
 accumulators saturate. Block 5 is below the minimum power. Blocks 6 to 8 are
@@ -247,3 +248,17 @@
 blocks of the closed loop at -13 dBFS and at -12 dBFS, with ``B`` of 35 and 36
 on either side of the cubic power. Blocks 2, 3, 7 and 9 are below the cubic
 power.
+
+Blocks 11 to 13 sit at the edges of the centered square regressor, and each
+is at or above the square power, so its square steps count. In blocks 11 and
+12 the four channels' powers ``P_i`` are one below, exactly at, half above and
+one below the next multiple of 2^23 times a mean square of 1,100 and of 4,000,
+so that ``P_i >>> 23`` lies on both sides of a step. Words 12 to 17 of every
+channel, the first of the correlation range, hold samples whose square ``q2``
+is one below, at and one above the channel's mean. In block 13 channel 0
+holds 255 samples of -32,768 and one 0, and channel 1 one sample of -32,768
+among zeros, both at word 100, which give the regressor's smallest and largest
+values, -32,640 and 32,640. Channel 2 holds -32,768 in every word, the largest
+power of a channel (2^38), whose mean square needs the top bit of ``P_i``.
+Blocks 9 and 10 (``B`` of 35 and 36) lie on both sides of the square power as
+well as the cubic power.
