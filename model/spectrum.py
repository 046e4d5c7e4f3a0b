# Searcher arithmetic

import math

from arith import sat16, wrap

ACCUMULATOR_MAX = (1 << 32) - 1


def power_sample(out_i, out_q, qpsk):
    a = out_i * out_i - out_q * out_q
    b = 2 * out_i * out_q
    a1 = sat16(a >> 7)
    b1 = sat16(b >> 7)
    if not qpsk:
        return a1, b1
    return sat16((a1 * a1 - b1 * b1) >> 15), sat16((2 * a1 * b1) >> 15)


def twiddle(m, points):
    angle = 2 * math.pi * m / points
    return math.floor(32767 * math.cos(angle) + 0.5), math.floor(32767 * math.sin(angle) + 0.5)


def twiddle_product(d_r, d_i, c, s):
    real = sat16((d_r * c + d_i * s + (1 << 14)) >> 15)
    imag = sat16((d_i * c - d_r * s + (1 << 14)) >> 15)
    return real, imag


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Radix-2 decimation in frequency, result in bit-reversed order
def fft_block(samples):
    points = len(samples)
    stages = points.bit_length() - 1
    assert 1 << stages == points
    data = [(int(r), int(i)) for r, i in samples]
    twiddles = [twiddle(m, points) for m in range(points)]

    for s in range(stages):
        half = points >> (s + 1)
        for group in range(0, points, 2 * half):
            for j in range(half):
                a_r, a_i = data[group + j]
                b_r, b_i = data[group + j + half]
                c, sn = twiddles[j << s]
                data[group + j] = ((a_r + b_r) >> 1, (a_i + b_i) >> 1)
                data[group + j + half] = twiddle_product((a_r - b_r) >> 1, (a_i - b_i) >> 1, c, sn)
    return data


def output_bins(points):
    bits = points.bit_length() - 1
    return [bit_reverse(n, bits) for n in range(points)]


def bin_powers(outputs):
    return [(r * r + i * i) >> 8 for r, i in outputs]


def accumulate(accumulators, powers, first_block):
    if first_block:
        return list(powers)
    return [min(ACCUMULATOR_MAX, a + p) for a, p in zip(accumulators, powers)]


# Earliest output wins a tie
def peak(accumulators):
    best = 0
    for n in range(1, len(accumulators)):
        if accumulators[n] > accumulators[best]:
            best = n
    return best


def bin_offset(k, points, qpsk):
    signed_bin = k if k < points // 2 else k - points
    log_points = points.bit_length() - 1
    return signed_bin << ((14 if qpsk else 15) - log_points)


def reseed_frequency(step_freq, k, points, qpsk, window_centre):
    raw = wrap(step_freq + bin_offset(k, points, qpsk), 16)
    distance = wrap(raw - window_centre, 16)
    folded = wrap(distance, 14 if qpsk else 15)
    return wrap(window_centre + folded, 16)


def step_frequencies(first, step, steps):
    count = steps if steps else 1
    return [wrap(first + n * step, 16) for n in range(count)]

