# Loop arithmetic

import math

FREQ_BITS = 24
METRIC_BITS = 16

TRACK = 0
SEARCH = 1
HOLD = 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def sign(value):
    return 1 if value >= 0 else -1


# Quarter-wave table, sampled at the centre of each of 1024 phase bins
SINE_TABLE = tuple(math.floor(1023 * math.sin(math.pi * (2 * i + 1) / 1024) + 0.5) for i in range(256))


def sin_cos(phase, table=SINE_TABLE):
    quadrant = (phase >> 20) & 3
    index = (phase >> 12) & 255
    s = table[index]
    c = table[255 - index]
    if quadrant == 0:
        return s, c
    if quadrant == 1:
        return c, -s
    if quadrant == 2:
        return -s, -c
    return -c, s


def derotate(i, q, phase, table=SINE_TABLE):
    sine, cosine = sin_cos(phase, table)
    y_i = i * cosine + q * sine + 512
    y_q = q * cosine - i * sine + 512
    return sat12(y_i >> 10), sat12(y_q >> 10)


def phase_error(out_i, out_q, qpsk):
    if qpsk:
        return sign(out_i) * out_q - sign(out_q) * out_i
    return sign(out_i) * out_q


def lock_metric(out_i, out_q, qpsk):
    if qpsk:
        return 2 * min(abs(out_i), abs(out_q)) - max(abs(out_i), abs(out_q))
    return abs(out_i) - abs(out_q)


def loop_filter(phase, freq, error, kp, ki):
    x = wrap(error << 10, FREQ_BITS)
    proportional = x >> kp
    integral = x >> ki
    next_freq = wrap(freq + integral, FREQ_BITS)
    step = ((freq & 0xFFFFFF) >> 2) + ((proportional & 0xFFFFFF) >> 2)
    next_phase = (phase + step) & 0x3FFFFF
    return next_phase, next_freq


def coast(phase, freq):
    return (phase + ((freq & 0xFFFFFF) >> 2)) & 0x3FFFFF


def filter_metric(level, metric, kl):
    return wrap(level + ((metric - level) >> kl), METRIC_BITS)


# Frequency conversions, 24-bit NCO units and 16-bit register units
def cycles_to_freq16(cycles_per_symbol):
    return wrap(round(cycles_per_symbol * 65536), 16)


def freq24_to_cycles(freq24):
    return wrap(freq24, 24) / (1 << 24)
