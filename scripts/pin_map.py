#!/usr/bin/env python3
"""Pin and supply-strap tables of the routed block, for the integration notes."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("North", "East", "South", "West")
FULL_HEIGHT = 0.9                     # share of the die height that makes a strap


class Failure(Exception):
    pass


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, flags=re.S | re.M)
    if not found:
        raise Failure(f"no {name} section in the DEF")
    return found.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    if not units or not die:
        raise Failure("the DEF has no units or die area")
    scale = float(units.group(1))
    die = tuple(int(v) / scale for v in die.groups())

    rows = [(int(x), int(count), int(step)) for x, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+)", text, flags=re.M)]
    if not rows:
        raise Failure("the DEF has no rows")
    core_x = (min(x for x, _, _ in rows) / scale, max(x + count * step for x, count, step in rows) / scale)

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise Failure(f"pin {name.group(1)} is not placed")
        if place.group(3) != "N":
            raise Failure(f"pin {name.group(1)} has orientation {place.group(3)}, which this script does not turn")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, (origin_x + int(x0)) / scale, (origin_y + int(y0)) / scale,
                           (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale))
        if not shapes:
            raise Failure(f"pin {name.group(1)} has no shape")
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if not pins:
        raise Failure("the DEF has no pins")
    return die, core_x, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {
        "West": x0 - die[0],
        "East": die[2] - x1,
        "South": y0 - die[1],
        "North": die[3] - y1,
    }
    edge, distance = min(distances.items(), key=lambda item: item[1])
    if distance > 1.0:
        raise Failure(f"a pin shape at ({x0:.2f}, {y0:.2f}) lies on no edge")
    return edge


def group_name(pin_name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", pin_name)
    return (found.group(1), int(found.group(2))) if found else (pin_name, None)


def signal_rows(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        along = (shape[1] + shape[3]) / 2 if edge in ("North", "South") else (shape[2] + shape[4]) / 2
        base, bit = group_name(pin["name"])
        groups[(edge, base, shape[0], pin["direction"])].append((along, bit))

    rows = defaultdict(list)
    for (edge, base, layer, direction), members in groups.items():
        members.sort()
        places = [along for along, _ in members]
        bits = [bit for _, bit in members]
        if bits[0] is None:
            label = base
            order = ""
        else:
            label = f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
            if len(bits) == 1:
                order = ""
            elif bits == sorted(bits):
                order = "rising"
            elif bits == sorted(bits, reverse=True):
                order = "falling"
            else:
                order = "mixed"
        pitch = min((b - a for a, b in zip(places, places[1:])), default=None)
        rows[edge].append({
            "group": label, "direction": direction.lower(), "count": len(members), "layer": layer,
            "low": places[0], "high": places[-1], "pitch": pitch, "order": order,
        })
    for edge in rows:
        rows[edge].sort(key=lambda row: (row["low"], row["group"]))
    return rows


def supply_rows(pins, die, core_x):
    height = die[3] - die[1]
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = []
        others = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            centre = (x0 + x1) / 2
            if y1 - y0 >= FULL_HEIGHT * height and core_x[0] <= centre <= core_x[1]:
                straps.append((centre, x1 - x0, y0, y1, layer))
            else:
                kind = "ring" if not core_x[0] <= centre <= core_x[1] else "short strap"
                others.append((kind, centre, x1 - x0, y0, y1, layer))
        straps.sort()
        if straps:
            steps = sorted({round(b[0] - a[0], 3) for a, b in zip(straps, straps[1:])})
            if len(steps) > 1:
                raise Failure(f"{pin['name']} straps are not evenly spaced: {steps}")
            widths = {round(s[1], 3) for s in straps}
            layers = {s[4] for s in straps}
            rows.append({
                "net": pin["name"], "kind": "strap", "count": len(straps), "layer": "/".join(sorted(layers)),
                "width": "/".join(f"{w:.2f}" for w in sorted(widths)),
                "x": f"{straps[0][0]:,.2f} to {straps[-1][0]:,.2f}, pitch {steps[0]:.2f}" if steps
                     else f"{straps[0][0]:,.2f}",
                "y": f"{min(s[2] for s in straps):,.2f} to {max(s[3] for s in straps):,.2f}",
            })
        grouped = defaultdict(list)
        for kind, centre, width, y0, y1, layer in others:
            grouped[(kind, layer, round(width, 3))].append((centre, y0, y1))
        for (kind, layer, width), items in sorted(grouped.items()):
            items.sort()
            rows.append({
                "net": pin["name"], "kind": kind, "count": len(items), "layer": layer, "width": f"{width:.2f}",
                "x": ", ".join(f"{c:,.2f}" for c in sorted({round(c, 3) for c, _, _ in items})),
                "y": ", ".join(f"{y0:,.2f} to {y1:,.2f}" for y0, y1 in sorted({(y0, y1) for _, y0, y1 in items})),
            })
    if not rows:
        raise Failure("the DEF has no supply pins")
    return rows


def list_table(caption, header, body, widths):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--run", required=True, help="run named as the source of the figures")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        die, core_x, pins = read_def(args.def_path)
        signals = signal_rows(pins, die)
        supplies = supply_rows(pins, die, core_x)
    except (Failure, OSError) as error:
        sys.exit(f"pin_map: {error}")

    lines = [
        f".. Generated by scripts/pin_map.py from the routed DEF of {args.run}; do not edit.",
        "",
    ]
    along = {"North": "x", "South": "x", "East": "y", "West": "y"}
    for edge in EDGES:
        if edge not in signals:
            continue
        body = []
        for row in signals[edge]:
            span = f"{row['low']:,.2f}" if row["count"] == 1 else f"{row['low']:,.2f} to {row['high']:,.2f}"
            pitch = f"{row['pitch']:.2f}" if row["pitch"] is not None else ""
            body.append([f"``{row['group']}``", row["direction"], str(row["count"]), row["layer"],
                         span, pitch, row["order"]])
        count = sum(row["count"] for row in signals[edge])
        lines += list_table(f"{edge} edge, {count} pins ({args.run})",
                            ["Port group", "Dir", "Pins", "Layer", f"Span in {along[edge]} (um)",
                             "Least pitch (um)", "Bit order"],
                            body, [26, 6, 6, 8, 22, 10, 10])

    body = [[f"``{row['net']}``", row["kind"], str(row["count"]), row["layer"], row["width"], row["x"], row["y"]]
            for row in supplies]
    lines += list_table(f"Supply pins ({args.run})",
                        ["Net", "Shape", "Count", "Layer", "Width (um)", "Centre x (um)", "Span in y (um)"],
                        body, [8, 10, 6, 10, 8, 30, 28])

    Path(args.out).write_text("\n".join(lines))
    print(f"pin_map: {sum(len(p['shapes']) for p in pins)} pin shapes of {len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()
