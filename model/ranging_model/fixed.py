import math

import numpy as np

SAMPLE_BITS = 12
SPECTRUM_BITS = 8
TWIDDLE_SCALE = 128
POINTS = 2048


def round_shift(value, shift):
    """Round half up by an arithmetic right shift; works on ints and int64 arrays."""
    return (value + (1 << (shift - 1))) >> shift


class SaturationCount(dict):
    """Number of saturated parts, by stage name."""

    def add(self, stage, count):
        if count:
            self[stage] = self.get(stage, 0) + int(count)


def saturate(value, bits, counts=None, stage=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        if counts is not None:
            counts.add(stage, np.count_nonzero((value < low) | (value > high)))
        return np.clip(value, low, high)
    if counts is not None and (value < low or value > high):
        counts.add(stage, 1)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _quantize(value):
    return min(max(math.floor(128 * value + 0.5), -127), 127)


def _table(size):
    real = [_quantize(math.cos(2 * math.pi * m / size)) for m in range(size)]
    imag = [_quantize(-math.sin(2 * math.pi * m / size)) for m in range(size)]
    return real, imag


# PHASOR AND TWIDDLE TABLES
PHASOR_COS, PHASOR_SIN = _table(256)
TWIDDLE_REAL, TWIDDLE_IMAG = _table(POINTS)
TWIDDLE_REAL_ARRAY = np.array(TWIDDLE_REAL, dtype=np.int64)
TWIDDLE_IMAG_ARRAY = np.array(TWIDDLE_IMAG, dtype=np.int64)
