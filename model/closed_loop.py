#!/usr/bin/env python3
# Closed-loop calibration model

import argparse

import numpy as np

import kolding_model as km
import mismatch as mm

STEP_SHIFT_RESET = (8, 8, 8, 8)
KIND_NAMES = ("offset", "gain", "skew", "c2", "c3", "c2'", "c3'")


def block_schedule(blocks, settle=km.SETTLE_CYCLES, block_cycles=km.BLOCK_CYCLES,
                   start_delay=km.START_DELAY, next_delay=km.NEXT_BLOCK_DELAY):
    """Capture start and step cycle of each of the first blocks.

    Time counts cycles at the estimator's ports from the first cycle with
    capture_valid at 1, which stays 1 from then on, so only the step cycles
    break qualification.  A block starts start_delay cycles after its last
    word, and next_delay cycles after the last cycle of the block before.
    """
    captures = []
    finished = []
    applied = []
    capture_start = None
    capture_pair = 0
    pair_busy = [False, False]
    run_length = 0
    processing = None
    next_start = 0
    time = 0
    while len(applied) < blocks:
        steps_now = processing is not None and time == processing[1] + block_cycles - 1
        qualifies = not steps_now

        # Capture into the next pair once it is free and the output has settled
        if capture_start is not None:
            if not qualifies:
                capture_start = None
            elif time == capture_start + km.BLOCK_WORDS - 1:
                finished.append((capture_pair, time + start_delay))
                captures.append(capture_start)
                capture_start = None
                capture_pair ^= 1
        elif qualifies and run_length >= settle and not pair_busy[capture_pair]:
            capture_start = time
            pair_busy[capture_pair] = True
        run_length = run_length + 1 if qualifies else 0

        # Process the captured blocks in order
        if steps_now:
            applied.append(time)
            pair_busy[processing[0]] = False
            processing = None
            next_start = time + next_delay
        elif processing is None and finished and time >= max(finished[0][1], next_start):
            pair, _ = finished.pop(0)
            processing = (pair, time)
        time += 1
    return list(zip(captures[:blocks], applied))


def capture_block(period, start, live, taps, phase=0):
    """Output and reference samples of the block captured from output word start.

    Output word j carries core cycle j + phase of a stream that repeats
    every period.shape[0] cycles.  The block is corrected by one set throughout.
    """
    history = 8
    first = max(start - history, 0)
    cycles = np.arange(first, start + km.BLOCK_WORDS + history)
    samples = period[(cycles + phase) % period.shape[0]]
    out, ref, _ = km.correct(samples, np.ones(cycles.size, bool), live, taps)
    window = slice(start - first, start - first + km.BLOCK_WORDS)
    return out[window].reshape(-1), ref[window].reshape(-1)


def spur_level(period, live, taps, tone_bins):
    """Largest line outside the tones in dBFS, over one period of the settled output."""
    cycles = period.shape[0]
    samples = np.vstack([period, period])
    out, _, _ = km.correct(samples, np.ones(2 * cycles, bool), live, taps)
    spectrum = np.abs(np.fft.rfft(out[cycles:].reshape(-1) / 32768.0)) / (2 * cycles)
    spectrum[list(tone_bins)] = 0
    return 20 * np.log10(spectrum.max() + 1e-12)


def run(period, blocks, taps, step_shift=STEP_SHIFT_RESET, accumulators=None, report=None,
        schedule=None, phase=0):
    """Run the loop and return the accumulators after each block."""
    initial = km.reset_accumulators() if accumulators is None else np.array(accumulators, dtype=np.int64)
    acc = initial.copy()
    history = []
    if schedule is None:
        schedule = block_schedule(blocks)
    for block, (start, steps_cycle) in enumerate(schedule):
        # Correct the block with the set of the last steps applied before it
        earlier = [cycle for _, cycle in schedule[:block] if cycle < start]
        assert all(cycle < start - 16 for cycle in earlier)
        live = km.live_coefficients(history[len(earlier) - 1] if earlier else initial)
        z, r = capture_block(period, start, live, taps, phase)
        steps, status = km.process_block(z, r, acc, step_shift)
        acc = km.apply_steps(acc, steps)
        history.append(acc.copy())
        if report:
            report(block, start, steps_cycle, acc, status)
    return history


def skew_rows(live):
    """Skew coefficients projected on the Hadamard rows, in coefficient LSB."""
    return km.HADAMARD @ np.asarray(live).reshape(4, 7)[:, km.SKEW] / 4.0


def main():
    parser = argparse.ArgumentParser(description="Run the calibration loop on the converter model.")
    parser.add_argument("--level", type=float, default=-10.0, help="input level in dBFS")
    parser.add_argument("--blocks", type=int, default=16)
    parser.add_argument("--shift", type=int, nargs=4, default=[2, 2, 3, 4], metavar=("KO", "KG", "KT", "KP"))
    parser.add_argument("--taps", type=int, default=7, choices=sorted(km.DEFAULT_TAPS))
    parser.add_argument("--tones", type=int, default=16)
    parser.add_argument("--phase", type=int, default=0, help="stream cycle at the release")
    arguments = parser.parse_args()

    taps = km.DEFAULT_TAPS[arguments.taps][0]
    tones = mm.multitone(arguments.level, seed=7, tones=arguments.tones)
    truth = mm.Mismatch()
    period = mm.convert(tones, truth, cycles=km.BLOCK_WORDS)
    ideal = mm.ideal_coefficients(truth).reshape(4, 7)
    initial = km.reset_accumulators()
    print(f"level {arguments.level} dBFS, step shifts {arguments.shift}, {arguments.taps} taps")
    print(f"largest spur before calibration {spur_level(period, km.live_coefficients(initial), taps, tones[0]):.1f} dBFS")
    print("coefficient error is the largest over the channels, in coefficient LSB")

    # Print the spur and the coefficient error after each block
    def report(block, start, steps_cycle, acc, status):
        live = km.live_coefficients(acc).reshape(4, 7)
        error = np.abs(live - ideal).max(axis=0)
        rows = skew_rows(live - ideal)
        fields = " ".join(f"{name} {value:5d}" for name, value in zip(KIND_NAMES, error))
        print(f"block {block:3d} capture {start:6d} B {status['power_bits']:2d} "
              f"spur {spur_level(period, live.reshape(-1), taps, tones[0]):6.1f} dBFS  {fields}  "
              f"skew rows 1-3 {rows[1]:6.1f} {rows[2]:6.1f} {rows[3]:6.1f}")

    run(period, arguments.blocks, taps, tuple(arguments.shift), initial, report, phase=arguments.phase)


if __name__ == "__main__":
    main()
