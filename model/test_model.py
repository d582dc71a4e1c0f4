#!/usr/bin/env python3
# Reference model self-test

import sys

import numpy as np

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

if failures:
    print(f"FAIL: {failures} checks failed")
    sys.exit(1)
print("PASS: reference model self-test")
