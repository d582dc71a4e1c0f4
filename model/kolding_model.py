# Kolding-CAL reference model

import numpy as np

CHANNELS = 4
COEFFICIENTS_PER_CHANNEL = 7
COEFFICIENT_COUNT = CHANNELS * COEFFICIENTS_PER_CHANNEL

OFFSET = 0
GAIN = 1
SKEW = 2
C2 = 3
C3 = 4
C2_LAG = 5
C3_LAG = 6

ACCUMULATOR_BITS = 24
GAIN_ONE = 1 << 14

# Differentiator taps h_1..h_K (Q4.12) per tap count and Nyquist zone 1..4
DEFAULT_TAPS = {
    5: [[3814, -1612],
        [-11442, -1612],
        [19070, -1612],
        [-26698, -1612]],
    7: [[3908, -1612, 860],
        [-11724, -1612, -2581],
        [19539, -1612, 4302],
        [-27355, -1612, -6023]],
    9: [[3908, -1742, 860, -499],
        [-11724, -1742, -2581, -499],
        [19539, -1742, 4302, -499],
        [-27355, -1742, -6023, -499]],
    11: [[3959, -1742, 992, -499, 303],
         [-11878, -1742, -2975, -499, -908],
         [19796, -1742, 4959, -499, 1513],
         [-27715, -1742, -6942, -499, -2118]],
}


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(value, low, high)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def coefficient_index(channel, kind):
    return COEFFICIENTS_PER_CHANNEL * channel + kind


def reset_accumulators():
    accumulators = np.zeros(COEFFICIENT_COUNT, dtype=np.int64)
    for channel in range(CHANNELS):
        accumulators[coefficient_index(channel, GAIN)] = GAIN_ONE << 8
    return accumulators


def live_coefficients(accumulators):
    # The correction reads acc[23:8], a floor shift of the signed accumulator
    return np.asarray(accumulators, dtype=np.int64) >> 8


def polynomial_term(y, c2, c3):
    square = (y * y) >> 15
    horner = ((c3 * y) >> 15) + c2
    return (square * horner) >> 11


def correct(samples, valid, coefficients, taps):
    """Run the correction pipeline over core cycles.

    samples: (M, 4) 12-bit samples, channel 0 earliest; valid: (M,) flags;
    coefficients: 28 signed 16-bit live values; taps: h_1..h_K of the zone.
    Returns out and ref, both (M, 4), and y.  Rows of invalid cycles carry
    values that no output port shows.
    """
    samples = np.asarray(samples, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    coefficients = np.asarray(coefficients, dtype=np.int64).reshape(CHANNELS, COEFFICIENTS_PER_CHANNEL)
    taps = [int(value) for value in taps]
    cycles = samples.shape[0]

    # Offset and gain
    offset = coefficients[:, OFFSET]
    gain = coefficients[:, GAIN]
    shifted = samples << 4
    y = saturate(((shifted - offset) * gain) >> 14, 16)

    # Zero the samples of invalid cycles
    y = np.where(valid[:, None], y, 0)

    # Differentiator over the interleaved stream
    stream = y.reshape(-1)
    order = len(taps)
    padded = np.concatenate([np.zeros(order, np.int64), stream, np.zeros(order, np.int64)])
    total = np.zeros_like(stream)
    for k, h in enumerate(taps, start=1):
        ahead = padded[order + k: order + k + stream.size]
        behind = padded[order - k: order - k + stream.size]
        total += h * (ahead - behind)
    ref = saturate(total >> 15, 16).reshape(cycles, CHANNELS)

    # Skew term
    skew = (coefficients[:, SKEW] * ref) >> 8

    # Polynomial, lag 1 from the previous core cycle
    previous = np.vstack([np.zeros((1, CHANNELS), np.int64), y[:-1]])
    poly = polynomial_term(y, coefficients[:, C2], coefficients[:, C3])
    poly += polynomial_term(previous, coefficients[:, C2_LAG], coefficients[:, C3_LAG])

    # Final sum, round and saturate
    out = saturate(((y << 4) - skew - poly + 8) >> 4, 16)
    return out, ref, y


def pack_word(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * channel)
    return word


def unpack_word(word):
    return [int(to_signed((word >> (16 * channel)) & 0xFFFF, 16)) for channel in range(CHANNELS)]


def lane_entries(samples, marker_period=16):
    """Split core-cycle samples into lane entries {marker, later, earlier}.

    Entry e of lane i holds channel i of core cycles 2e (earlier) and
    2e + 1 (later), and carries the marker when e is a multiple of the period.
    """
    samples = np.asarray(samples, dtype=np.int64)
    earlier = samples[0::2] & 0xFFF
    later = samples[1::2] & 0xFFF
    marker = (np.arange(earlier.shape[0]) % marker_period == 0).astype(np.int64)
    words = (marker[:, None] << 24) | (later << 12) | earlier
    return [words[:, lane] for lane in range(CHANNELS)]


def lane_samples(lanes):
    """Rebuild core-cycle samples and markers from the four lane entry lists."""
    words = np.stack([np.asarray(lane, dtype=np.int64) for lane in lanes], axis=1)
    earlier = to_signed(words & 0xFFF, 12)
    later = to_signed((words >> 12) & 0xFFF, 12)
    samples = np.empty((2 * words.shape[0], CHANNELS), dtype=np.int64)
    samples[0::2] = earlier
    samples[1::2] = later
    return samples, (words >> 24) & 1
