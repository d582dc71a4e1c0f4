# Interleaved converter stimulus

from dataclasses import dataclass, field

import numpy as np

CHANNELS = 4
FULL_SCALE = 2048
PERIOD = 1024


@dataclass
class Mismatch:
    offset: list = field(default_factory=lambda: [6.0, -4.5, 2.0, -8.0])
    gain: list = field(default_factory=lambda: [1.012, 0.993, 1.004, 0.991])
    skew: list = field(default_factory=lambda: [0.004, -0.006, 0.002, -0.001])
    c2: list = field(default_factory=lambda: [0.004, -0.003, 0.002, 0.005])
    c3: list = field(default_factory=lambda: [-0.010, -0.008, -0.012, -0.006])
    c2_lag: list = field(default_factory=lambda: [0.001, -0.002, 0.0015, 0.0005])
    c3_lag: list = field(default_factory=lambda: [0.002, 0.003, -0.001, 0.0025])


NO_MISMATCH = Mismatch([0.0] * 4, [1.0] * 4, [0.0] * 4, [0.0] * 4, [0.0] * 4, [0.0] * 4, [0.0] * 4)


def multitone(level_dbfs, seed, low=0.15, high=0.7, tones=16):
    """Tones on odd bins of a 1024-sample period between low*pi and high*pi.

    level_dbfs is the total power relative to a full-scale sine.
    Returns (bins, amplitudes, phases).
    """
    rng = np.random.default_rng(seed)
    first = int(np.ceil(low * PERIOD / 2)) | 1
    last = int(np.floor(high * PERIOD / 2))
    # Keep every pair of tones apart at the channel rate, so that the
    # channels of one period see equal power and equal correlations
    candidates = np.arange(first, last + 1, 2)
    used = set()
    allowed = []
    for candidate in candidates:
        alias = candidate % (PERIOD // CHANNELS)
        if alias not in used:
            allowed.append(candidate)
            used.update({alias, (PERIOD // CHANNELS - alias) % (PERIOD // CHANNELS)})
    allowed = np.array(allowed)
    picks = np.linspace(0, allowed.size - 1, min(tones, allowed.size)).round().astype(int)
    bins = allowed[picks]
    tones = bins.size
    amplitude = np.sqrt(10 ** (level_dbfs / 10) / tones)

    # Keep the phase draw with the lowest peak to stay clear of clipping
    best = None
    grid = np.arange(PERIOD)
    for attempt in range(32):
        phases = rng.uniform(0, 2 * np.pi, tones)
        wave = amplitude * np.cos(2 * np.pi * np.outer(grid, bins) / PERIOD + phases).sum(axis=1)
        peak = np.abs(wave).max()
        if best is None or peak < best[0]:
            best = (peak, phases)
    return bins, np.full(tones, amplitude), best[1]


def evaluate(tone_set, time):
    bins, amplitudes, phases = tone_set
    angle = 2 * np.pi * np.outer(time, bins) / PERIOD + phases
    return (amplitudes * np.cos(angle)).sum(axis=1)


def analog(tone_set, mismatch, cycles, start=0):
    """Converter input to the quantizer in LSB, before offset and rounding, as a flat stream."""
    count = cycles * CHANNELS
    index = np.arange(4 * (start - 1), 4 * start + count)
    channel = index % CHANNELS

    # Sample at the skewed instants and apply gain
    skew = np.asarray(mismatch.skew)[channel]
    gain = np.asarray(mismatch.gain)[channel]
    value = gain * evaluate(tone_set, index + skew)

    # Apply the memory nonlinearity of each channel
    previous = value[:-CHANNELS]
    present = value[CHANNELS:]
    channel = channel[CHANNELS:]
    distorted = (present
                 + np.asarray(mismatch.c2)[channel] * present ** 2
                 + np.asarray(mismatch.c3)[channel] * present ** 3
                 + np.asarray(mismatch.c2_lag)[channel] * previous ** 2
                 + np.asarray(mismatch.c3_lag)[channel] * previous ** 3)

    return distorted * FULL_SCALE


def convert(tone_set, mismatch, cycles, start=0, noise=0.0, seed=0):
    """Sample the tones with a four-way interleaved converter.

    Returns (cycles, 4) 12-bit samples for stream indices 4*(start + m) + i.
    """
    count = cycles * CHANNELS
    channel = np.arange(count) % CHANNELS

    # Add offset and noise, quantize to 12 bits
    codes = analog(tone_set, mismatch, cycles, start) + np.asarray(mismatch.offset)[channel]
    if noise:
        codes = codes + np.random.default_rng(seed).normal(0.0, noise, codes.size)
    codes = np.clip(np.round(codes), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return codes.reshape(cycles, CHANNELS)


def ideal_coefficients(mismatch):
    """Coefficient words that undo the mismatch to first order."""
    words = []
    for channel in range(CHANNELS):
        gain = mismatch.gain[channel]
        words += [round(16 * mismatch.offset[channel]),
                  round((1 << 14) / gain),
                  round(mismatch.skew[channel] * (1 << 15)),
                  round(mismatch.c2[channel] * gain * (1 << 15)),
                  round(mismatch.c3[channel] * gain * gain * (1 << 15)),
                  round(mismatch.c2_lag[channel] * gain * (1 << 15)),
                  round(mismatch.c3_lag[channel] * gain * gain * (1 << 15))]
    return np.array(words, dtype=np.int64)
