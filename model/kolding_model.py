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


# Estimator

BLOCK_WORDS = 256
BLOCK_SAMPLES = 4 * BLOCK_WORDS
BLOCK_CYCLES = 2176
SETTLE_CYCLES = 32
START_DELAY = 3
NEXT_BLOCK_DELAY = 2
FIRST_VALID = 48
LAST_VALID = 975
MINIMUM_POWER_BITS = 26
CUBIC_POWER_BITS = 36
HADAMARD = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])


def bitlength(value):
    return int(value).bit_length()


def rhaz(value, shift):
    value = int(value)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def saturate_int(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, int(value)))


def boxcar_filter():
    # Cube of a 16-tap boxcar, modulated to the Nyquist frequency
    box = np.ones(16, dtype=np.int64)
    cube = np.convolve(np.convolve(box, box), box)
    return cube * np.where(np.arange(cube.size) % 2, -1, 1)


ERROR_FILTER = boxcar_filter()


def process_block(z, r, accumulators, step_shift):
    """Compute the 28 steps of one captured block.

    z, r: 1024 output and reference samples, sample m = 4w + i;
    accumulators: the 28 accumulators at t = 2136;
    step_shift: (k_o, k_g, k_t, k_p).
    Returns (steps, status).
    """
    z = np.asarray(z, dtype=np.int64).reshape(-1)
    r = np.asarray(r, dtype=np.int64).reshape(-1)
    acc = [int(value) for value in accumulators]
    k_o, k_g, k_t, k_p = (int(value) for value in step_shift)
    taps = ERROR_FILTER.size

    # Amplitude width during capture
    width = bitlength(np.bitwise_or.reduce(z ^ (z >> 15)))
    s_e = max(width - 2, 0)

    # Pass 1: transposed filter, sums and power
    padded = np.concatenate([z, np.zeros(taps - 1, np.int64)])
    e1 = saturate(np.correlate(padded, ERROR_FILTER, "valid") >> s_e, 8)
    channel_sum = [int(z[i::4].sum()) for i in range(4)]
    channel_power = [int((z[i::4] * z[i::4]).sum()) for i in range(4)]
    power = sum(channel_power)
    b = bitlength(power)

    # Pass 2: causal filter and correlations over the valid range
    e2 = np.convolve(e1, ERROR_FILTER)[:z.size]
    q2 = (z * z) >> 15
    q3 = (q2 * z) >> 15
    span = np.arange(FIRST_VALID, LAST_VALID + 1)
    correlation = {}
    for name, regressor in (("g", r), ("h2", q2), ("h3", q3)):
        correlation[name] = [int((regressor[span[span % 4 == i]] * e2[span[span % 4 == i]]).sum()) for i in range(4)]
    for name, regressor in (("h2_lag", q2), ("h3_lag", q3)):
        correlation[name] = [int((regressor[span[span % 4 == i] - 4] * e2[span[span % 4 == i]]).sum()) for i in range(4)]

    # Step shifts normalized by the block power
    s_t = min(max(k_t + b - s_e - 7, 0), 47)
    s_2 = min(max(k_p + 2 * b - s_e - 42, 0), 47)
    s_3 = min(max(k_p + 3 * b - s_e - 82, 0), 47)
    low_power = b < MINIMUM_POWER_BITS
    cubic_held = b < CUBIC_POWER_BITS

    # Mean return of the common gain and skew
    c_g = rhaz(sum(acc[7 * i + GAIN] for i in range(4)) - 4 * (GAIN_ONE << 8), 2)
    c_t = rhaz(sum(acc[7 * i + SKEW] for i in range(4)), 2)

    # Hadamard weighting of the skew correlations, rows 1 to 3
    g = correlation["g"]
    weighted = [sum(int(HADAMARD[k][i]) * sum(int(HADAMARD[k][j]) * g[j] for j in range(4)) for k in range(1, 4))
                for i in range(4)]

    steps = [0] * COEFFICIENT_COUNT
    for i in range(4):
        if power:
            numerator = (1 << 21) * (power - 4 * channel_power[i])
            quotient = abs(numerator) // power
            quotient = quotient if numerator >= 0 else -quotient
        else:
            quotient = 0
        steps[7 * i + OFFSET] = rhaz(channel_sum[i], k_o)
        steps[7 * i + GAIN] = saturate_int(rhaz(quotient, k_g) - c_g, 24)
        if low_power:
            steps[7 * i + SKEW] = saturate_int(-c_t, 24)
            continue
        steps[7 * i + SKEW] = saturate_int(rhaz(weighted[i], s_t) - c_t, 24)
        steps[7 * i + C2] = saturate_int(rhaz(correlation["h2"][i], s_2), 24)
        steps[7 * i + C2_LAG] = saturate_int(rhaz(correlation["h2_lag"][i], s_2), 24)
        if cubic_held:
            continue
        steps[7 * i + C3] = saturate_int(rhaz(correlation["h3"][i], s_3), 24)
        steps[7 * i + C3_LAG] = saturate_int(rhaz(correlation["h3_lag"][i], s_3), 24)

    status = {"width": width, "s_e": s_e, "power_bits": b, "s_t": s_t, "s_2": s_2, "s_3": s_3,
              "low_power": low_power, "cubic_held": cubic_held, "c_g": c_g, "c_t": c_t, "e1": e1, "e2": e2,
              "sums": channel_sum, "powers": channel_power, "correlation": correlation}
    return steps, status


def apply_steps(accumulators, steps):
    return np.array([saturate_int(int(a) + int(s), ACCUMULATOR_BITS) for a, s in zip(accumulators, steps)],
                    dtype=np.int64)
