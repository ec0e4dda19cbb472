import numpy as np

from .fixed import PHASOR_COS, PHASOR_SIN, POINTS, SAMPLE_BITS, round_shift, saturate, to_signed

CAPTURE_SAMPLES = 2046


def sample_cycles(count, intervals=(7, 6)):
    """Core cycle of each sample, the first at cycle 0; sample i+1 follows i by intervals[i % 2]."""
    cycles = [0]
    for index in range(count - 1):
        cycles.append(cycles[-1] + intervals[index % 2])
    return cycles


def nco_phases(doppler, doppler_rate, last_cycle):
    """Phase of the loader NCO in each cycle from 0 to last_cycle."""
    rate = to_signed(doppler_rate, 32) & ((1 << 48) - 1)
    step48 = ((doppler & 0xFFFFFFFF) << 16) & ((1 << 48) - 1)
    phase = 0
    phases = []
    for _ in range(last_cycle + 1):
        phases.append(phase)
        phase = (phase + (step48 >> 16)) & 0xFFFFFFFF
        step48 = (step48 + rate) & ((1 << 48) - 1)
    return phases


def mix(sample_i, sample_q, phase, counts=None):
    m = phase >> 24
    cos, sin = PHASOR_COS[m], PHASOR_SIN[m]
    real = sample_i * cos - sample_q * sin
    imag = sample_i * sin + sample_q * cos
    return (saturate(round_shift(real, 3), SAMPLE_BITS, counts, "loader"),
            saturate(round_shift(imag, 3), SAMPLE_BITS, counts, "loader"))


def split_sample(word):
    return to_signed(word >> 8, 8), to_signed(word, 8)


def join_sample(sample_i, sample_q):
    return ((sample_i & 0xFF) << 8) | (sample_q & 0xFF)


def load_capture(sample_words, doppler, doppler_rate, intervals=(7, 6), counts=None):
    """Mix the 2,046 captured samples and zero-pad them to 2,048 points."""
    assert len(sample_words) == CAPTURE_SAMPLES
    cycles = sample_cycles(CAPTURE_SAMPLES, intervals)
    phases = nco_phases(doppler, doppler_rate, cycles[-1])
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    for index, word in enumerate(sample_words):
        sample_i, sample_q = split_sample(word)
        real[index], imag[index] = mix(sample_i, sample_q, phases[cycles[index]], counts)
    return real, imag
