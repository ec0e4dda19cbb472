#!/usr/bin/env python3
"""Check the transform's bank schedules and count the search and code-spectrum cycles."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ranging_model.schedule import (PASS_LATENCY, check_schedule, code_cycles, code_schedule,
                                    search_cycles, search_schedule)


def run(multipliers, latency, verbose=True):
    """Return the list of violations of both schedules for one multiplier count."""
    failures = []
    for label, passes, count in (("search", search_schedule(multipliers, latency), search_cycles),
                                 ("code spectrum", code_schedule(multipliers, latency), code_cycles)):
        errors, conflicts, delays = check_schedule(passes)
        if verbose:
            print(f"{multipliers} multipliers, {label}: {count(passes)} cycles, "
                  f"read-to-write delays {sorted(delays)}, {conflicts} port conflicts")
            for step in passes:
                print(f"    {step.name:30s} cycles {step.start:5d} to {step.last_write:5d}")
        failures += [f"{multipliers} multipliers, {label}: {error}" for error in errors]
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--multipliers", type=int, nargs="+", default=[3, 2], choices=[2, 3])
    parser.add_argument("--latency", type=int, default=PASS_LATENCY)
    arguments = parser.parse_args()
    failures = []
    for multipliers in arguments.multipliers:
        failures += run(multipliers, arguments.latency)
    for failure in failures:
        print("FAIL", failure)
    print("schedule check", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
