#!/usr/bin/env python3
"""Run the reference model's search on one case of test vectors and compare it with the case's files."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ranging_model.search import run_search
from ranging_model.fixed import to_signed

PARAMETER_NAMES = ("doppler", "doppler_rate", "code_state", "interval 0", "interval 1",
                   "peak index", "peak metric", "metric sum", "threshold", "detected")


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="path and name of the case, such as cases/strong")
    arguments = parser.parse_args()

    files = {kind: Path(f"{arguments.case}_{kind}.hex") for kind in ("samples", "params", "result")}
    for path in files.values():
        if not path.is_file():
            print(f"run_case: missing {path}")
            return 1
    samples = read_words(files["samples"])
    parameters = dict(zip(PARAMETER_NAMES, read_words(files["params"])))
    expected = read_words(files["result"])
    if len(parameters) != len(PARAMETER_NAMES):
        print(f"run_case: {files['params']} has {len(parameters)} of {len(PARAMETER_NAMES)} values")
        return 1

    result = run_search(samples, parameters["doppler"], parameters["doppler_rate"], parameters["code_state"],
                        parameters["threshold"], (parameters["interval 0"], parameters["interval 1"]))
    print(f"peak index {result.peak_index}, metric {result.peak_metric}, sum {result.metric_sum}, "
          f"detected {int(result.detected)}")

    faults = []
    for name, value in (("peak index", result.peak_index), ("peak metric", result.peak_metric),
                        ("metric sum", result.metric_sum), ("detected", int(result.detected))):
        if value != parameters[name]:
            faults.append(f"{name} {value}, the case gives {parameters[name]}")
    real, imag = result.correlation
    points = [(int(i), int(q)) for i, q in zip(real, imag)]
    given = [(to_signed(word & 0xFFF, 12), to_signed(word >> 12, 12)) for word in expected]
    wrong = [n for n, (point, value) in enumerate(zip(points, given)) if point != value]
    if len(given) != len(points):
        faults.append(f"{files['result']} has {len(given)} points, the model gives {len(points)}")
    elif wrong:
        faults.append(f"{len(wrong)} correlation points differ, the first at index {wrong[0]}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"run_case: {arguments.case}: FAIL")
        return 1
    print(f"run_case: {arguments.case}: the model gives the case's result ({len(points)} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
