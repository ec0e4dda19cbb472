#!/usr/bin/env python3
"""Starting utilization of a floorplan: synthesized cells, spare islands and SRAMs over the core."""

import argparse
import re
import sys
from pathlib import Path


def figure(pattern, path):
    if not Path(path).is_file():
        sys.exit(f"start_utilization: missing {path}")
    found = re.search(pattern, Path(path).read_text(), re.M)
    if not found:
        sys.exit(f"start_utilization: {path} has no line matching {pattern!r}")
    return [float(value) for value in found.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="report of flow/floorplan.py")
    parser.add_argument("--islands", required=True, help="report of scripts/spare_floorplan.py")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("LEAST", "MOST"))
    args = parser.parse_args()

    cells, macros = figure(r"^cells (\d+) um2, macros (\d+) um2$", args.plan)
    width, height = figure(r"^core ([\d.]+) x ([\d.]+) um", args.plan)
    (spares,) = figure(r"^spare area: (\d+) um2", args.islands)
    core = width * height
    utilization = (cells + spares + macros) / core
    print(f"start utilization: {100 * utilization:.1f}% = (cells {cells:.0f} + spare islands {spares:.0f} "
          f"+ SRAMs {macros:.0f} um2) / core {core:.0f} um2")
    least, most = args.window
    if not least <= utilization <= most:
        sys.exit(f"start_utilization: FAIL, {100 * utilization:.1f}% outside {100 * least:.1f} to {100 * most:.1f}%")


if __name__ == "__main__":
    main()
