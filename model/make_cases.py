#!/usr/bin/env python3
"""Write the search test vectors of tests/cases from the reference model."""
import argparse
import os
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ranging_model.code import gold_code
from ranging_model.layout import sbank_images
from ranging_model.loader import CAPTURE_SAMPLES, join_sample, nco_phases, sample_cycles
from ranging_model.peak import detected, metrics
from ranging_model.search import run_search

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
HEADER = "// Made by model/make_cases.py from the reference model; do not edit."
INTERVALS = (7, 6)
PARAMETER_NAMES = ("doppler", "doppler_rate", "code_state", "interval 0", "interval 1",
                   "peak index", "peak metric", "metric sum", "threshold", "detected")


@dataclass
class Case:
    name: str
    code_state: int
    doppler: int                 # signed carrier step
    doppler_rate: int            # signed
    threshold: int
    copies: list = field(default_factory=list)   # (lag in samples, amplitude, phase in rad)
    noise: float = 0.0           # rms of each part, in input LSB
    residual_step: int = 0       # true carrier step less the link's
    tone: tuple = None           # (amplitude, cycles per 2,048 samples)
    seed: int = 1
    tie: tuple = None            # indices that must share the peak metric
    edge: bool = False           # threshold chosen just above the detection, see edge_threshold


CASES = [
    Case("strong", 0x1A5, 161464, 20000, 128, [(300, 32.0, 0.7)], residual_step=10000),
    Case("weak", 0x2C7, -250000, -30000, 128, [(150, 8.0, 2.1)], noise=10.0,
         residual_step=-5000, seed=7),
    Case("negative", 0x0F3, 1000000, 0x12345, 128, [(-600, 32.0, -1.2)], noise=2.0,
         residual_step=3000, seed=3),
    Case("noise", 0x3FF, 77777, 0, 128, [], noise=30.0, seed=11),
    Case("saturate", 0x201, 0, 0, 128, [(700, 180.0, 0.7854)], tone=(100.0, 3)),
    Case("saturate_loader", 0x201, 161464, 20000, 128, [(700, 180.0, 0.7854)]),
    Case("tie", 0x16B, 50000, 1000, 128, [(300, 24.0, 0.0), (-300, 24.0, 0.0)], noise=1.5,
         seed=100, tie=(300, 1748)),
    Case("tie_early", 0x0D2, -80000, -500, 128, [(100, 24.0, 0.0), (-200, 24.0, 0.0)],
         noise=1.5, seed=100, tie=(100, 1848)),
]

# Cases for the bench's edge checks. The peak of odd_lag is an odd point in the first
# bank, and noise_edge misses the detection by at most 2,048 in the compare's units.
EDGE_CASES = [
    Case("odd_lag", 0x1A5, 161464, 20000, 128, [(335, 32.0, 0.7)], residual_step=10000),
    Case("noise_edge", 0x3FF, 77777, 0, 0, [], noise=30.0, seed=40, edge=True),
    Case("zero", 0x2C7, -250000, -30000, 255, []),
]


# SIGNAL
def synthesize(case, seed):
    """Sample words of the capture window; the carrier follows the loader's NCO plus the residual."""
    rng = np.random.default_rng(seed)
    chips = np.array(gold_code(case.code_state))
    levels = np.repeat(1 - 2 * chips, 2).astype(float)
    cycles = np.array(sample_cycles(CAPTURE_SAMPLES, INTERVALS))
    phases = np.array(nco_phases(case.doppler, case.doppler_rate, int(cycles[-1])), dtype=float)
    carrier = 2 * np.pi * (phases[cycles] + case.residual_step * cycles) / 2 ** 32
    index = np.arange(CAPTURE_SAMPLES)
    signal = np.zeros(CAPTURE_SAMPLES, dtype=complex)
    for lag, amplitude, phase in case.copies:
        copy = levels[(index - lag) % CAPTURE_SAMPLES] * amplitude * np.exp(1j * (carrier + phase))
        if lag > 0:
            copy[index < lag] = 0
        signal += copy
    if case.tone:
        amplitude, frequency = case.tone
        signal += amplitude * np.exp(1j * (carrier + 2 * np.pi * frequency * index / 2048 + 0.1))
    signal += case.noise * (rng.standard_normal(CAPTURE_SAMPLES)
                            + 1j * rng.standard_normal(CAPTURE_SAMPLES))
    sample_i = np.clip(np.round(signal.real), -128, 127).astype(int)
    sample_q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return [join_sample(int(a), int(b)) for a, b in zip(sample_i, sample_q)]


def search(case, words):
    return run_search(words, case.doppler & 0xFFFFFFFF, case.doppler_rate & 0xFFFFFFFF,
                      case.code_state, case.threshold, INTERVALS)


def is_tie(result, indices):
    values = metrics(*result.correlation)
    top = values[list(indices)]
    others = np.delete(values, list(indices))
    return top[0] == top[1] and top[0] > others.max()


def edge_threshold(result):
    """Threshold whose product exceeds peak * 32768 by 1 to 2,048, or None."""
    scaled = result.peak_metric * 32768
    if result.metric_sum == 0:
        return None
    threshold = scaled // result.metric_sum + 1
    excess = threshold * result.metric_sum - scaled
    return threshold if threshold <= 255 and excess <= 2048 else None


def generate(case):
    """Sample words, seed and search result of a case; a tie or edge case tries seeds until it fits."""
    seed = case.seed
    while True:
        words = synthesize(case, seed)
        result = search(case, words)
        if case.tie is not None:
            found = is_tie(result, case.tie)
        elif case.edge:
            found = edge_threshold(result) is not None
        else:
            found = True
        if found:
            return words, seed, result
        seed += 1
        if seed > case.seed + 2000:
            raise RuntimeError(f"no seed found for case {case.name}")


def settled(case, result):
    """The case with its edge threshold in place, and the result's detection at it."""
    if case.edge:
        case = replace(case, threshold=edge_threshold(result))
    return case, replace(result, detected=detected(result.peak_metric, result.metric_sum,
                                                   case.threshold))


# FILES
def case_files(case, words, result):
    parameters = [case.doppler, case.doppler_rate, case.code_state, INTERVALS[0], INTERVALS[1],
                  result.peak_index, result.peak_metric, result.metric_sum, case.threshold,
                  int(result.detected)]
    files = {}
    files[f"{case.name}_samples.hex"] = [HEADER] + [f"{word:04x}" for word in words]
    files[f"{case.name}_params.hex"] = [HEADER] + [
        f"{value & 0xFFFFFFFF:08x} // {name}" for value, name in zip(parameters, PARAMETER_NAMES)]
    real, imag = result.correlation
    files[f"{case.name}_result.hex"] = [HEADER] + [
        f"{((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF):06x}" for i, q in zip(real, imag)]
    spectrum = sbank_images(*result.spectrum)
    files[f"{case.name}_spectrum.hex"] = [HEADER] + [
        f"{word:016x}" for image in spectrum for word in image]
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def all_files():
    files = {}
    summary = []
    for case in CASES + EDGE_CASES:
        words, seed, result = generate(case)
        case, result = settled(case, result)
        files.update(case_files(case, words, result))
        summary.append((case, seed, result))
    return files, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    files, summary = all_files()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    for case, seed, result in summary:
        product = case.threshold * result.metric_sum
        margin = result.peak_metric * 32768 / product if product else float("inf")
        saturated = ", ".join(f"{stage} {count}" for stage, count in result.saturations.items())
        print(f"{case.name:16s} seed {seed:4d} index {result.peak_index:4d} "
              f"metric {result.peak_metric:4d} sum {result.metric_sum:6d} "
              f"detected {int(result.detected)} margin {margin:5.2f} "
              f"saturated [{saturated or 'none'}]")


if __name__ == "__main__":
    main()
