#!/usr/bin/env python3
# Reference model self-test

import sys
from fractions import Fraction

import numpy as np

import closed_loop
import kolding_model as km

failures = 0


def check(name, got, expected):
    global failures
    got = [int(v) for v in np.ravel(got)]
    expected = [int(v) for v in np.ravel(expected)]
    if got == expected:
        print(f"  pass  {name}")
    else:
        failures += 1
        print(f"  FAIL  {name}: got {got}, expected {expected}")


def unity_coefficients():
    coefficients = np.zeros(km.COEFFICIENT_COUNT, dtype=np.int64)
    for channel in range(km.CHANNELS):
        coefficients[km.coefficient_index(channel, km.GAIN)] = km.GAIN_ONE
    return coefficients


def scalar_correct(samples, valid, coefficients, taps):
    # Sample-by-sample form of the equations, written apart from the vector model
    cycles = len(samples)
    y = []
    for m in range(cycles):
        for i in range(4):
            if not valid[m]:
                y.append(0)
                continue
            offset = int(coefficients[7 * i])
            gain = int(coefficients[7 * i + 1])
            value = ((int(samples[m][i]) * 16 - offset) * gain) >> 14
            y.append(max(-32768, min(32767, value)))
    count = len(y)
    out = []
    ref = []
    for n in range(count):
        i = n % 4
        total = 0
        for k, h in enumerate(taps, start=1):
            ahead = y[n + k] if n + k < count else 0
            behind = y[n - k] if n - k >= 0 else 0
            total += int(h) * (ahead - behind)
        d = max(-32768, min(32767, total >> 15))
        c = [int(v) for v in coefficients[7 * i: 7 * i + 7]]
        ts = (c[2] * d) >> 8
        lag = y[n - 4] if n >= 4 else 0
        p = 0
        for value, c2, c3 in ((y[n], c[3], c[4]), (lag, c[5], c[6])):
            p += (((value * value) >> 15) * (((c3 * value) >> 15) + c2)) >> 11
        result = ((y[n] << 4) - ts - p + 8) >> 4
        out.append(max(-32768, min(32767, result)))
        ref.append(d)
    return np.array(out).reshape(cycles, 4), np.array(ref).reshape(cycles, 4)


taps7 = km.DEFAULT_TAPS[7][0]

# Check the arithmetic shift and saturation helpers
print("helpers")
check("floor shift of -1 by 4", np.int64(-1) >> 4, -1)
check("floor shift of -17 by 4", np.int64(-17) >> 4, -2)
check("saturate 40000 to 16 bits", km.saturate(np.int64(40000), 16), 32767)
check("saturate -40000 to 16 bits", km.saturate(np.int64(-40000), 16), -32768)
check("to_signed 0xFFFF", km.to_signed(0xFFFF, 16), -1)
check("pack and unpack", km.unpack_word(km.pack_word([1, -1, 32767, -32768])), [1, -1, 32767, -32768])
check("accumulator reset gain word", km.live_coefficients(km.reset_accumulators())[1], 16384)
check("accumulator floor to upper bits", km.live_coefficients([-1, 0x7FFFFF, -0x800000]), [-1, 32767, -32768])

# Pass the samples with unity coefficients
print("unity correction")
samples = np.array([[100, -100, 2047, -2048]])
out, ref, y = km.correct(samples, [True], unity_coefficients(), taps7)
check("y is x shifted by 4", y, [1600, -1600, 32752, -32768])
check("out equals y", out, [1600, -1600, 32752, -32768])
# 3908*(-1600) - 1612*32752 + 860*(-32768) = -87229504, floor(/32768) = -2663
check("reference of channel 0", ref[0, 0], -2663)

# Apply offset and gain with floor rounding
print("offset and gain")
coefficients = unity_coefficients()
coefficients[km.coefficient_index(0, km.OFFSET)] = 160
coefficients[km.coefficient_index(0, km.GAIN)] = 0x4800
coefficients[km.coefficient_index(1, km.GAIN)] = 16383
coefficients[km.coefficient_index(2, km.GAIN)] = 0x7FFF
out, ref, y = km.correct([[100, -1, 2047, 0]], [True], coefficients, [0, 0, 0])
# (1600 - 160) * 18432 >> 14 = 1620; -16 * 16383 >> 14 = -16 (floor, not -15)
check("offset 160 and gain 1.125", y[0, 0], 1620)
check("gain below one floors", y[0, 1], -16)
check("gain near two saturates", y[0, 2], 32767)

# Apply the skew term
print("skew")
coefficients = unity_coefficients()
coefficients[km.coefficient_index(0, km.SKEW)] = 1000
out, ref, y = km.correct(samples, [True], coefficients, taps7)
# 1000 * -2663 >> 8 = -10403, (25600 + 10403 + 8) >> 4 = 2250
check("skew 1000 against reference -2663", out[0, 0], 2250)

# Apply the polynomial at lag 0 and lag 1
print("polynomial")
coefficients = unity_coefficients()
coefficients[km.coefficient_index(0, km.C2)] = 3277
coefficients[km.coefficient_index(1, km.C3)] = -16384
coefficients[km.coefficient_index(2, km.C2_LAG)] = 3277
out, ref, y = km.correct([[1024, 1024, 1024, 0], [0, 0, 0, 0]], [True, True], coefficients, [0, 0, 0])
# s = 8192, p = 8192 * 3277 >> 11 = 13107, (262144 - 13107 + 8) >> 4 = 15565
check("c2 of 0.1 at y = 0.5", out[0, 0], 15565)
# a = (-16384 * 16384 >> 15) = -8192, p = 8192 * -8192 >> 11 = -32768, (262144 + 32768 + 8) >> 4 = 18432
check("c3 of -0.5 at y = 0.5", out[0, 1], 18432)
# (0 - 13107 + 8) >> 4 = -819
check("lag-1 c2 waits one cycle", out[:, 2], [16384, -819])

# Saturate the final sum
print("output saturation")
coefficients = unity_coefficients()
coefficients[km.coefficient_index(0, km.GAIN)] = 0x7FFF
coefficients[km.coefficient_index(0, km.C2)] = -32768
coefficients[km.coefficient_index(1, km.C2)] = 32767
out, ref, y = km.correct([[2047, -2048, 0, 0]], [True], coefficients, [0, 0, 0])
check("positive saturation", out[0, 0], 32767)
check("negative saturation", out[0, 1], -32768)

# Zero the history in invalid cycles
print("invalid cycles")
coefficients = unity_coefficients()
coefficients[km.coefficient_index(0, km.OFFSET)] = 320
out, ref, y = km.correct([[5, 5, 5, 5], [7, 7, 7, 7]], [False, True], coefficients, taps7)
check("y of an invalid cycle is zero", y[0], [0, 0, 0, 0])
check("offset applies from the first valid cycle", y[1], [-208, 112, 112, 112])
coefficients[km.coefficient_index(1, km.C2_LAG)] = 32767
out, ref, y = km.correct([[1024, 1024, 0, 0], [7, 7, 7, 7]], [False, True], coefficients, taps7)
check("lag-1 term sees zero after an invalid cycle", out[1, 1], 112)

# Pack lane entries and unpack them again
print("lane entries")
samples = np.array([[1, 2, 3, 4], [-1, -2, -3, -4], [2047, -2048, 0, 5], [6, 7, 8, 9]])
lanes = km.lane_entries(samples, marker_period=2)
check("lane 0 entry 0", lanes[0][0], (1 << 24) | (0xFFF << 12) | 1)
check("lane 1 entry 1", lanes[1][1], (0x007 << 12) | 0x800)
unpacked, markers = km.lane_samples(lanes)
check("round trip of samples", unpacked, samples)
check("markers", markers[:, 2], [1, 0])

# Compare with the sample-by-sample form on random streams
print("random streams against the sample-by-sample form")
rng = np.random.default_rng(1)
for trial in range(12):
    taps = km.DEFAULT_TAPS[[5, 7, 9, 11][trial % 4]][trial % 4]
    cycles = 200
    samples = rng.integers(-2048, 2048, size=(cycles, 4))
    valid = rng.random(cycles) > 0.1
    coefficients = rng.integers(-32768, 32768, size=km.COEFFICIENT_COUNT)
    if trial % 2:
        coefficients = unity_coefficients() + rng.integers(-3000, 3000, size=km.COEFFICIENT_COUNT)
    out, ref, _ = km.correct(samples, valid, coefficients, taps)
    expected_out, expected_ref = scalar_correct(samples, valid, coefficients, taps)
    check(f"trial {trial}, {2 * len(taps) + 1} taps, outputs", out[valid], expected_out[valid])
    check(f"trial {trial}, {2 * len(taps) + 1} taps, references", ref[valid], expected_ref[valid])


def recursive_filter(values):
    # Three stages of v[n] = x[n] - x[n-16] - v[n-1], zero history
    for stage in range(3):
        output = []
        for n, value in enumerate(values):
            older = values[n - 16] if n >= 16 else 0
            output.append(value - older - (output[n - 1] if n else 0))
        values = output
    return values


def scalar_block(z, r, acc, shifts):
    # Sample-by-sample form of both passes, with the recursive filter
    z = [int(v) for v in z]
    r = [int(v) for v in r]
    k_o, k_g, k_t, k_p = shifts
    magnitude = 0
    for value in z:
        magnitude |= value if value >= 0 else -value - 1
    s_e = max(magnitude.bit_length() - 2, 0)
    reverse = recursive_filter(z[::-1])[::-1]
    e1 = [max(-128, min(127, value >> s_e)) for value in reverse]
    sums = [sum(z[i::4]) for i in range(4)]
    powers = [sum(v * v for v in z[i::4]) for i in range(4)]
    power = sum(powers)
    b = power.bit_length()
    e2 = recursive_filter(e1)
    q2 = [(v * v) >> 15 for v in z]
    q3 = [(q * v) >> 15 for q, v in zip(q2, z)]
    g = [0] * 4
    h = {name: [0] * 4 for name in ("h2", "h3", "h2l", "h3l")}
    for m in range(48, 976):
        i = m % 4
        g[i] += r[m] * e2[m]
        h["h2"][i] += q2[m] * e2[m]
        h["h3"][i] += q3[m] * e2[m]
        h["h2l"][i] += q2[m - 4] * e2[m]
        h["h3l"][i] += q3[m - 4] * e2[m]
    s_t = min(max(k_t + b - s_e - 7, 0), 47)
    s_2 = min(max(k_p + 2 * b - s_e - 42, 0), 47)
    s_3 = min(max(k_p + 3 * b - s_e - 82, 0), 47)
    c_g = km.rhaz(sum(acc[7 * i + 1] for i in range(4)) - 4 * 0x400000, 2)
    c_t = km.rhaz(sum(acc[7 * i + 2] for i in range(4)), 2)
    steps = []
    for i in range(4):
        numerator = (1 << 21) * (power - 4 * powers[i])
        quotient = int(Fraction(numerator, power))
        u = 4 * g[i] - sum(g)
        sat = lambda v: max(-(1 << 23), min((1 << 23) - 1, v))
        row = [km.rhaz(sums[i], k_o), sat(km.rhaz(quotient, k_g) - c_g)]
        if b < 26:
            row += [sat(-c_t), 0, 0, 0, 0]
        elif b < 36:
            row += [sat(km.rhaz(u, s_t) - c_t), sat(km.rhaz(h["h2"][i], s_2)), 0, sat(km.rhaz(h["h2l"][i], s_2)), 0]
        else:
            row += [sat(km.rhaz(u, s_t) - c_t), sat(km.rhaz(h["h2"][i], s_2)), sat(km.rhaz(h["h3"][i], s_3)),
                    sat(km.rhaz(h["h2l"][i], s_2)), sat(km.rhaz(h["h3l"][i], s_3))]
        steps += row
    return steps, e1


# Check the rounding shift and the error filter
print("estimator arithmetic")
check("rhaz(3, 1)", km.rhaz(3, 1), 2)
check("rhaz(-3, 1)", km.rhaz(-3, 1), -2)
check("rhaz(-5, 2)", km.rhaz(-5, 2), -1)
check("rhaz(-1, 1)", km.rhaz(-1, 1), -1)
check("rhaz(7, 0)", km.rhaz(7, 0), 7)
check("filter magnitudes", np.abs(km.ERROR_FILTER),
      [1, 3, 6, 10, 15, 21, 28, 36, 45, 55, 66, 78, 91, 105, 120, 136, 150, 162, 172, 180,
       186, 190, 192, 192, 190, 186, 180, 172, 162, 150, 136, 120, 105, 91, 78, 66, 55,
       45, 36, 28, 21, 15, 10, 6, 3, 1])
check("filter gain at the Nyquist frequency", np.abs(km.ERROR_FILTER).sum(), 4096)
check("filter zero at DC", km.ERROR_FILTER.sum(), 0)
impulse = [0] * 60
impulse[0] = 1
check("recursive form equals the direct form", recursive_filter(impulse)[:46], km.ERROR_FILTER)
check("accumulator saturation", km.apply_steps([0x7FFFF0, -0x7FFFF0, 5], [100, -100, -10]),
      [0x7FFFFF, -0x800000, -5])

# Hand-worked block: offset only on channel 0
print("estimator hand-worked block")
z = np.zeros(1024, dtype=np.int64)
z[0::4] = 5
acc = km.reset_accumulators()
steps, status = km.process_block(z, np.zeros(1024), acc, (2, 8, 8, 8))
# S_0 = 1280, rhaz(1280, 2) = 320; P = 6400, B = 13 is below the minimum power
check("offset step of channel 0", steps[0], 320)
check("offset step of channel 1", steps[7], 0)
check("block power bits", status["power_bits"], 13)
check("low power flag", status["low_power"], True)
# Q_0 = trunc(2^21 * (6400 - 25600) / 6400) = -6291456, rhaz by 8 = -24576
check("gain step of channel 0", steps[1], -24576)
check("gain step of channel 1", steps[8], 8192)
acc[2] = 4000
acc[1] = 0x400000 + 1000
steps, status = km.process_block(z, np.zeros(1024), acc, (2, 8, 8, 8))
# c_t = rhaz(4000, 2) = 1000; c_g = rhaz(1000, 2) = 250
check("skew mean return below the minimum power", [steps[2], steps[9]], [-1000, -1000])
check("gain mean return", steps[8], 8192 - 250)
check("polynomial steps below the minimum power", steps[3:7], [0, 0, 0, 0])

# Blocks of uniform noise just below and at the cubic power threshold
print("estimator cubic power threshold")
noise = np.random.default_rng(5)
r = noise.integers(-3000, 3001, size=1024)
z = noise.integers(-8000, 8001, size=1024)
steps, status = km.process_block(z, r, km.reset_accumulators(), (0, 0, 0, 0))
check("block power bits below the cubic threshold", status["power_bits"], 35)
check("cubic steps held", [steps[7 * i + kind] for i in range(4) for kind in (km.C3, km.C3_LAG)], [0] * 8)
check("square steps still applied", int(all(steps[7 * i + km.C2] for i in range(4))), 1)
z = noise.integers(-12000, 12001, size=1024)
steps, status = km.process_block(z, r, km.reset_accumulators(), (0, 0, 0, 0))
check("block power bits at the cubic threshold", status["power_bits"], 36)
check("cubic steps applied", int(all(steps[7 * i + km.C3] for i in range(4))), 1)

# Compare both passes with the sample-by-sample form
print("estimator blocks against the sample-by-sample form")
for trial in range(6):
    amplitude = [30000, 3000, 300, 20000, 1000, 32767][trial]
    z = rng.integers(-amplitude, amplitude + 1, size=1024)
    r = rng.integers(-32768, 32768, size=1024)
    acc = rng.integers(-(1 << 23), 1 << 23, size=km.COEFFICIENT_COUNT)
    shifts = tuple(int(v) for v in rng.integers(0, 32, size=4))
    steps, status = km.process_block(z, r, acc, shifts)
    expected_steps, expected_e1 = scalar_block(z, r, [int(v) for v in acc], shifts)
    check(f"block {trial}, amplitude {amplitude}, B {status['power_bits']}, steps", steps, expected_steps)
    check(f"block {trial}, filtered error", status["e1"], expected_e1)

# Place the blocks as the estimator's timing rules state
print("block schedule")
schedule = closed_loop.block_schedule(4)
# Block 0: words 32 to 287, t = 0 at 290, steps at 290 + 2175
check("first block capture and steps", schedule[0], (32, 2465))
# Block 1: words 288 to 543, t = 0 two cycles after the steps of block 0
check("second block capture and steps", schedule[1], (288, 2467 + 2175))
# Block 2: pair 0 free after the steps of block 0, then 32 settle cycles
check("third block capture", schedule[2][0], 2465 + 33)
check("fourth block capture", schedule[3][0], 4642 + 33)
period = rng.integers(-2048, 2048, size=(256, 4))
live = km.live_coefficients(km.reset_accumulators())
z, r = closed_loop.capture_block(period, 300, live, taps7)
out, ref, _ = km.correct(np.vstack([period, period, period]), np.ones(768, bool), live, taps7)
check("captured block equals the looped stream", z, out[300:556])
check("captured reference equals the looped stream", r, ref[300:556])

if failures:
    print(f"FAIL: {failures} checks failed")
    sys.exit(1)
print("PASS: reference model self-test")
