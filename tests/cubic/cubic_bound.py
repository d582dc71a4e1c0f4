#!/usr/bin/env python3
# Cubic coefficient bound at low level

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
CUBIC = [7 * channel + kind for channel in range(4) for kind in (4, 6)]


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
    parser = argparse.ArgumentParser(description="Derive the bound on the cubic coefficients at -30 dBFS.")
    parser.add_argument("--taps", type=int, default=5, choices=sorted(km.DEFAULT_TAPS))
    arguments = parser.parse_args()
    taps = km.DEFAULT_TAPS[arguments.taps][0]
    truth = mm.Mismatch()

    # Let the cubic terms adapt at every power, as before the cubic power rule, since the bound is
    # derived from what they reach without it
    km.CUBIC_POWER_BITS = 0

    # Run the low-level loop from reset and with the offsets already settled
    print(f"cubic bound: {arguments.taps} taps, step shifts {SHIFTS}, {BLOCKS} blocks")
    low = stream(-30.0, truth)
    final_low = cl.run(low, BLOCKS, taps, SHIFTS)[-1]
    print("cubic bound: -30 dBFS from reset, c3 and c3' of channels 0 to 3:",
          [int(final_low[index]) >> 8 for index in CUBIC])
    settled = km.reset_accumulators()
    ideal_words = mm.ideal_coefficients(truth)
    for channel in range(4):
        settled[7 * channel] = ideal_words[7 * channel] << 8
    final_settled = cl.run(low, BLOCKS, taps, SHIFTS, accumulators=settled)[-1]
    print("cubic bound: -30 dBFS with the offsets settled at the start:",
          [int(final_settled[index]) >> 8 for index in CUBIC])
    print("cubic bound: largest cubic mismatch of the converter model:",
          int(np.abs(ideal_words[CUBIC]).max()), "LSB")

    # Apply cubic sets of growing size to the high-level output, with the signs that the low level reaches
    high = stream(-10.0, truth)
    ideal = stream(-10.0, mm.NO_MISMATCH)
    final_high = cl.run(high, BLOCKS, taps, SHIFTS)[-1]
    print(f"cubic bound: -10 dBFS with the high-level set: error {error_rms(high, ideal, final_high, taps):.2f} LSB rms")
    signs = np.sign(final_low[CUBIC]).astype(np.int64)
    for size in (256, 512, 1024, 2048, 4096):
        trial = final_high.copy()
        trial[CUBIC] = (signs * size) << 8
        print(f"cubic bound: -10 dBFS with cubic coefficients of {size} LSB: "
              f"error {error_rms(high, ideal, trial, taps):.2f} LSB rms")
    trial = final_high.copy()
    trial[CUBIC] = final_low[CUBIC]
    print(f"cubic bound: -10 dBFS with the cubic coefficients of the low level: "
          f"error {error_rms(high, ideal, trial, taps):.2f} LSB rms")


if __name__ == "__main__":
    main()
