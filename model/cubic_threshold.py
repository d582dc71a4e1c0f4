#!/usr/bin/env python3
# Cubic power threshold

import argparse
import math
import sys

import numpy as np

import closed_loop as cl
import kolding_model as km
import mismatch as mm

SHIFTS = (2, 2, 3, 4)
BLOCKS = 16
CUBIC_BOUND = 1024
CUBIC = [7 * channel + kind for channel in range(4) for kind in (km.C3, km.C3_LAG)]
QUANTIZATION_NOISE = 1 / math.sqrt(12)


def block_power(level):
    """log2 of the block power P of one period at the level, without correction."""
    samples = mm.convert(mm.multitone(level, seed=7), mm.Mismatch(), cycles=km.BLOCK_WORDS) * 16
    return math.log2(float(np.sum(samples.astype(float) ** 2)))


def cubic_distortion(level):
    """rms of the converter's cubic terms at the quantizer, in LSB."""
    tones = mm.multitone(level, seed=7)
    truth = mm.Mismatch()
    linear = mm.Mismatch(c3=[0.0] * 4, c3_lag=[0.0] * 4)
    difference = mm.analog(tones, truth, km.BLOCK_WORDS) - mm.analog(tones, linear, km.BLOCK_WORDS)
    return float(np.sqrt(np.mean(difference ** 2)))


def final_cubics(level, taps, threshold):
    km.CUBIC_POWER_BITS = threshold
    period = mm.convert(mm.multitone(level, seed=7), mm.Mismatch(), cycles=km.BLOCK_WORDS)
    powers = []
    history = cl.run(period, BLOCKS, taps, SHIFTS, report=lambda *fields: powers.append(fields[-1]["power_bits"]))
    return history, min(powers)


def main():
    parser = argparse.ArgumentParser(description="Derive the block power below which the cubic steps are held.")
    parser.add_argument("--threshold", type=int, default=km.CUBIC_POWER_BITS,
                        help="threshold on B to check, default the model's")
    arguments = parser.parse_args()
    threshold = arguments.threshold
    failures = 0

    # Sweep the level and find where the cubic distortion reaches the quantization noise
    print(f"cubic threshold: quantization noise {QUANTIZATION_NOISE:.3f} LSB rms")
    print("cubic threshold: level dBFS, log2 P, B, cubic distortion LSB rms")
    crossing = None
    for level in np.arange(-30.0, -5.0, 1.0):
        power = block_power(level)
        distortion = cubic_distortion(level)
        print(f"cubic threshold: {level:6.1f} {power:7.2f} {int(power) + 1:3d} {distortion:8.3f}")
    for level in np.arange(-30.0, -5.0, 0.05):
        if cubic_distortion(level) >= QUANTIZATION_NOISE:
            crossing = block_power(level)
            print(f"cubic threshold: distortion reaches the noise at {level:.2f} dBFS, log2 P = {crossing:.2f}")
            break
    derived = math.ceil(crossing) + 1
    print(f"cubic threshold: lowest B whose every block lies above that power: {derived}")
    if threshold != derived:
        print(f"cubic threshold: FAIL the threshold {threshold} differs from the derived {derived}")
        failures += 1

    # Run the loop at every tap count: the low level must meet the bound, the high level must not change
    for count in sorted(km.DEFAULT_TAPS):
        taps = km.DEFAULT_TAPS[count][0]
        low, low_power = final_cubics(-30.0, taps, threshold)
        largest = int(np.abs(km.live_coefficients(low[-1])[CUBIC]).max())
        verdict = "meets" if largest <= CUBIC_BOUND else "FAIL misses"
        print(f"cubic threshold: {count} taps, -30 dBFS, B {low_power}: largest cubic {largest} LSB, "
              f"{verdict} the bound of {CUBIC_BOUND}")
        failures += largest > CUBIC_BOUND
        high, high_power = final_cubics(-10.0, taps, threshold)
        free, _ = final_cubics(-10.0, taps, 0)
        same = all(np.array_equal(held, plain) for held, plain in zip(high, free))
        largest = int(np.abs(km.live_coefficients(high[-1])[CUBIC]).max())
        verdict = "equals" if same else "FAIL differs from"
        print(f"cubic threshold: {count} taps, -10 dBFS, lowest B {high_power}: {verdict} the run without the "
              f"threshold in all {BLOCKS} blocks, largest cubic {largest} LSB")
        failures += not same

    # Show the cubics that the loop reaches between the two levels
    taps = km.DEFAULT_TAPS[5][0]
    for level in (-24.0, -20.0, -16.0, -14.0, -12.0, -8.0):
        history, power = final_cubics(level, taps, threshold)
        largest = int(np.abs(km.live_coefficients(history[-1])[CUBIC]).max())
        print(f"cubic threshold: 5 taps, {level:.0f} dBFS, B {power}: largest cubic {largest} LSB")

    km.CUBIC_POWER_BITS = threshold
    if failures:
        print(f"cubic threshold: FAIL ({failures})")
        sys.exit(1)
    print("cubic threshold: PASS")


if __name__ == "__main__":
    main()
