#!/usr/bin/env python3
# Square coefficient bound at low level

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import closed_loop as cl  # noqa: E402
import kolding_model as km  # noqa: E402
import mismatch as mm  # noqa: E402

SHIFTS = (2, 2, 3, 4)
BLOCKS = 16
SQUARE = [7 * channel + kind for channel in range(4) for kind in (km.C2, km.C2_LAG)]
SIZES = (128, 256, 512, 1024, 2048, 4096)
BOUND = 512


def stream(level, mismatch):
    return mm.convert(mm.multitone(level, seed=7), mismatch, cycles=km.BLOCK_WORDS)


def error_rms(period, ideal, accumulators, taps):
    """Output error against the converter without mismatch, in 12-bit LSB."""
    samples = np.vstack([period, period])
    out, _, _ = km.correct(samples, np.ones(samples.shape[0], bool), km.live_coefficients(accumulators), taps)
    error = out[period.shape[0]:].reshape(-1) / 16.0 - ideal.reshape(-1)
    error -= error.mean()
    return float(np.sqrt(np.mean(error ** 2)))


def main():
    parser = argparse.ArgumentParser(description="Derive the bound on the square coefficients at -30 dBFS.")
    parser.add_argument("--taps", type=int, default=5, choices=sorted(km.DEFAULT_TAPS))
    parser.add_argument("--bound", type=int, default=BOUND, help="stated bound to check, default the specification's")
    arguments = parser.parse_args()
    taps = km.DEFAULT_TAPS[arguments.taps][0]
    truth = mm.Mismatch()

    # Run the low-level loop from reset
    print(f"square bound: {arguments.taps} taps, step shifts {SHIFTS}, {BLOCKS} blocks")
    low = stream(-30.0, truth)
    final_low = cl.run(low, BLOCKS, taps, SHIFTS)[-1]
    reached = [int(final_low[index]) >> 8 for index in SQUARE]
    print("square bound: -30 dBFS from reset, c2 and c2' of channels 0 to 3:", reached)
    ideal_words = mm.ideal_coefficients(truth)
    print("square bound: largest square mismatch of the converter model:",
          int(np.abs(ideal_words[SQUARE]).max()), "LSB")

    # Apply square sets of growing size to the high-level output, with the signs that the low level reaches
    high = stream(-10.0, truth)
    ideal = stream(-10.0, mm.NO_MISMATCH)
    final_high = cl.run(high, BLOCKS, taps, SHIFTS)[-1]
    uncorrected = error_rms(high, ideal, km.reset_accumulators(), taps)
    calibrated = error_rms(high, ideal, final_high, taps)
    print(f"square bound: -10 dBFS uncorrected: error {uncorrected:.2f} LSB rms")
    print(f"square bound: -10 dBFS with the high-level set: error {calibrated:.2f} LSB rms")
    signs = np.sign(final_low[SQUARE]).astype(np.int64)
    signs[signs == 0] = 1
    errors = {}
    for size in SIZES:
        trial = final_high.copy()
        trial[SQUARE] = (signs * size) << 8
        errors[size] = error_rms(high, ideal, trial, taps)
        print(f"square bound: -10 dBFS with square coefficients of {size} LSB: error {errors[size]:.2f} LSB rms, "
              f"{20 * np.log10(errors[size] / calibrated):+.1f} dB against the high-level set")
    trial = final_high.copy()
    trial[SQUARE] = final_low[SQUARE]
    returned = error_rms(high, ideal, trial, taps)
    print(f"square bound: -10 dBFS with the square coefficients of the low level: error {returned:.2f} LSB rms")

    # The bound is the largest size tried whose return error stays below the uncorrected error
    # with a margin of half of it
    derived = max(size for size in SIZES if errors[size] <= 0.5 * uncorrected)
    print(f"square bound: largest size whose return error is at most half the uncorrected error: {derived} LSB")
    if derived != arguments.bound:
        print(f"square bound: FAIL the stated bound {arguments.bound} differs from the derived {derived}")
        sys.exit(1)
    print(f"square bound: PASS the bound is {arguments.bound} LSB")


if __name__ == "__main__":
    main()
