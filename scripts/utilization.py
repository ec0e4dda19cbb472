#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: cells and macros over the core, and cells over the free area."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_|sg13g2_decap_")


class Failure(Exception):
    pass


def lef_views(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and kind == "MACRO":
                classes[name] = words[1].rstrip(";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                kind = name = None
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes, classes, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=48.0, help="starting utilization, percent")
    arguments = parser.parse_args()

    for path in [arguments.def_file, *arguments.lef]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    sizes, classes, sites = lef_views(arguments.lef)
    text = Path(arguments.def_file).read_text()
    if not re.search(r"^END DESIGN\s*$", text, flags=re.M):
        raise Failure(f"{arguments.def_file} has no END DESIGN (cut short?)")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    if not units:
        raise Failure(f"{arguments.def_file} has no UNITS")
    units = float(units.group(1))

    # CORE FROM THE ROWS
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, flags=re.M)
    if not rows:
        raise Failure(f"{arguments.def_file} has no rows")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    row_area = 0.0
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"no LEF size for site {site}")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        across, up = int(across), int(up)
        right = x + (across - 1) * int(step_x) / units + width
        top = y + (up - 1) * int(step_y) / units + height
        x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, right), max(y1, top)
        row_area += across * up * width * height
    core = (x1 - x0) * (y1 - y0)

    # CELLS AND MACROS
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS\b", text, flags=re.S | re.M)
    if not found:
        raise Failure(f"{arguments.def_file} has no complete COMPONENTS section")
    declared = int(found.group(1))
    counts = Counter()
    areas = Counter()
    macro_area = 0.0
    number = 0
    for statement in found.group(2).split(";"):
        if not statement.strip():
            continue
        component = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, flags=re.S)
        if not component:
            raise Failure(f"unparsed component: {statement.strip()[:80]}")
        number += 1
        name, master, rest = component.groups()
        if master not in sizes:
            raise Failure(f"no LEF size for {master} ({name})")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            raise Failure(f"component {name} is not placed")
        width, height = sizes[master]
        area = width * height
        if classes.get(master) == "BLOCK":
            kind = "macro"
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(place.group(2)) / units, int(place.group(3)) / units
            inside_x = max(0.0, min(x1, left + width) - max(x0, left))
            inside_y = max(0.0, min(y1, bottom + height) - max(y0, bottom))
            macro_area += inside_x * inside_y
        elif FILL.match(master):
            kind = "fill"
        else:
            kind = "cell"
        counts[kind] += 1
        areas[kind] += area
    if number != declared:
        raise Failure(f"COMPONENTS declares {declared} components and holds {number}")

    free = core - macro_area
    total = (areas["cell"] + areas["macro"]) / core * 100
    print(f"DEF {arguments.def_file}")
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core:,.0f} um2, rows {row_area:,.0f} um2")
    print(f"standard cells {counts['cell']:,} = {areas['cell']:,.0f} um2, macros {counts['macro']} = "
          f"{areas['macro']:,.0f} um2, fill {counts['fill']:,} = {areas['fill']:,.0f} um2 (not counted)")
    print(f"cells and macros over the core: {total:.1f}% (starting target {arguments.target:.0f}%, "
          f"{total - arguments.target:+.1f} points)")
    print(f"cells over the free area (core less macros, {free:,.0f} um2): {areas['cell'] / free * 100:.1f}%")
    print(f"cells over the rows: {areas['cell'] / row_area * 100:.1f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"utilization: {failure}")
        sys.exit(1)
