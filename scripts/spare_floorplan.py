#!/usr/bin/env python3
"""Spare-cell islands set into the floorplan: islands of each copy in its own bands, plain islands elsewhere."""

import argparse
import math
import re
import sys
from pathlib import Path

from spare_islands import (ISLAND, PREFIX, TIE_HIGH, TIE_LOADS, TIE_LOW, Failure, Sites, channels, overlap,
                           read_lef, spread)

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import MACROS  # noqa: E402

UNITS = 1000                          # database units per um
MACRO_RING = 5.0                      # hard ring around every SRAM
CHANNEL_GAP = 200.0                   # widest gap between SRAMs that is kept free of placement
CORRIDOR_REACH = 10.0                 # an SRAM this close to the corridor has it kept free beside it
WEST_COLUMN = 50.0                    # widest free column between the west bands and a transform bank
FRAME_DEPTH = 300.0                   # frame stages lie within this distance of their edge
FRAME_ROW_PERIOD = 3                  # one row of frame registers, then two free rows
SAMPLE = 5.0                          # grid of the points that must reach an island, um
BAND = re.compile(r"tmr_(\w+)_([abc])$")


# PLAN


def read_plan(path):
    if not Path(path).is_file():
        raise Failure(f"missing plan {path}")
    plan = {"macros": {}, "keepouts": {}, "regions": []}
    numbers = r"(-?[\d.]+(?:\s+-?[\d.]+)*)"
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if found := re.fullmatch(rf"set plan_(die|core) \{{{numbers}\}}", line):
            plan[found.group(1)] = [float(v) for v in found.group(2).split()]
        elif found := re.fullmatch(r"set plan_(corridor_top|corridor) (-?[\d.]+)", line):
            plan[found.group(1)] = float(found.group(2))
        elif found := re.fullmatch(r"dict set plan_macros (\S+) \{(-?[\d.]+) (-?[\d.]+) (R0|MX)\}", line):
            plan["macros"][found.group(1)] = (float(found.group(2)), float(found.group(3)), found.group(4))
        elif found := re.fullmatch(rf"dict set plan_keepouts (\S+) \{{{numbers}\}}", line):
            plan["keepouts"][found.group(1)] = [float(v) for v in found.group(2).split()]
        elif found := re.fullmatch(r"lappend plan_regions \{(\S+) ([abc]) \{([^}]*)\} \{(.*)\}\}", line):
            boxes = [[float(v) for v in box.split()] for box in re.findall(r"\{([^{}]*)\}", found.group(4))]
            plan["regions"].append((found.group(1), found.group(2), boxes))
        elif line in ("set plan_macros {}", "set plan_keepouts {}", "set plan_regions {}"):
            continue
        else:
            raise Failure(f"unparsed plan line: {line[:80]}")
    for key in ("core", "corridor_top", "corridor"):
        if key not in plan:
            raise Failure(f"plan {path} has no plan_{key}")
    if not plan["macros"] or not plan["regions"]:
        raise Failure(f"plan {path} has no macros or no regions")
    boxes = [("plan_core", plan["core"])] + list(plan["keepouts"].items())
    boxes += [(name, box) for name, _, region in plan["regions"] for box in region]
    for name, box in boxes:
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            raise Failure(f"{name}: {box} is not a box x0 y0 x1 y1")
    return plan


def dbu(value):
    return round(value * UNITS)


def read_site(paths):
    """Width and height of the core site, um."""
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["SITE"] and len(words) >= 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
            elif site and words == ["END", site]:
                site = None
    raise Failure("no SITE with a SIZE in the LEF files")


# GEOMETRY OF THE FLOORPLAN
# The macros' boxes, rings, pin-edge keep-outs and the soft blockages made at
# macro placement, and the rows of the frame arrays, all in database units


def floorplan(plan, masters):
    core = tuple(dbu(v) for v in plan["core"])
    ring = dbu(MACRO_RING)
    macros = {}
    for name, (x, y, orient) in plan["macros"].items():
        master = MACROS.get(name)
        if master not in masters or not masters[master]["size"]:
            raise Failure(f"macro {name}: no master of that name in the floorplan, or no LEF size for {master}")
        width, height = masters[master]["size"]
        macros[name] = (master, orient, (dbu(x), dbu(y), dbu(x) + dbu(width), dbu(y) + dbu(height)))

    rings = []
    for _, _, (x0, y0, x1, y1) in macros.values():
        outer = (max(x0 - ring, core[0]), max(y0 - ring, core[1]), min(x1 + ring, core[2]), min(y1 + ring, core[3]))
        rings += [(outer[0], outer[1], outer[2], y0), (outer[0], y1, outer[2], outer[3]),
                  (outer[0], y0, x0, y1), (x1, y0, outer[2], y1)]
    rings = [box for box in rings if box[2] > box[0] and box[3] > box[1]]
    keepouts = {name: tuple(dbu(v) for v in box) for name, box in plan["keepouts"].items()}

    # Channels between SRAMs, the corridor beside them and the west column, as
    # flow/macros.tcl keeps them free of placement
    spans = []
    for name, (_, _, (x0, y0, x1, y1)) in macros.items():
        if name in keepouts:
            y0, y1 = min(y0, keepouts[name][1]), max(y1, keepouts[name][3])
        spans.append((name, x0, x1, y0, y1))
    soft = []
    for _, lx0, lx1, ly0, ly1 in spans:
        for _, rx0, rx1, ry0, ry1 in spans:
            if rx0 <= lx1 or ry0 >= ly1 or ry1 <= ly0:
                continue
            between = any(ox0 >= lx1 and ox1 <= rx0 for _, ox0, ox1, _, _ in spans)
            if not between and rx0 - lx1 <= dbu(CHANNEL_GAP):
                soft.append((lx1 + ring, max(ly0, ry0), rx0 - ring, min(ly1, ry1)))
        if ring < core[2] - lx1 <= dbu(plan["corridor"] + CORRIDOR_REACH):
            soft.append((lx1 + ring, ly0, core[2], ly1))
    west_right = max((dbu(box[2]) for name, _, boxes in plan["regions"] if name.startswith("tmr_west_")
                      for box in boxes), default=None)
    if west_right is not None:
        for name, x0, _, y0, y1 in spans:
            if name.startswith("u_tbank") and west_right + ring < x0 <= west_right + dbu(WEST_COLUMN):
                soft.append((west_right, y0, x0 - ring, y1))

    # Every third row from the north and south edges holds frame registers in the
    # corridor's width (flow/frame_regions.tcl)
    row = dbu(plan["row_height"])
    corridor_x = core[2] - dbu(plan["corridor_top"])
    frame_rows = []
    for k in range(0, int(dbu(FRAME_DEPTH) // row), FRAME_ROW_PERIOD):
        frame_rows.append((corridor_x, core[3] - (k + 1) * row, core[2], core[3] - k * row))
        frame_rows.append((corridor_x, core[1] + k * row, core[2], core[1] + (k + 1) * row))
    return {"core": core, "macros": macros, "rings": rings, "keepouts": keepouts, "soft": soft,
            "frame_rows": frame_rows}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ZONES


def zones_of(regions):
    """Zone -> bands of each copy, bottom to top, in database units."""
    found = {}
    for name, letter, boxes in regions:
        parsed = BAND.match(name)
        if not parsed or parsed.group(2) != letter:
            raise Failure(f"region {name} of copy {letter} is not named tmr_<zone>_<copy>")
        found.setdefault(parsed.group(1), {})[letter] = sorted((tuple(dbu(v) for v in box) for box in boxes),
                                                               key=lambda box: box[1])
    for zone, letters in found.items():
        if sorted(letters) != ["a", "b", "c"] or len({len(boxes) for boxes in letters.values()}) != 1:
            raise Failure(f"zone {zone}: its three copies do not have the same number of bands")
        if len({(box[0], box[2]) for boxes in letters.values() for box in boxes}) != 1:
            raise Failure(f"zone {zone}: its bands do not all span the same columns")
    return found


def band_columns(width, count, pitch, target, row):
    """Island columns of the even and of the odd bands of one copy, as offsets from the band's
    west end, so that every point of every band lies within the target of an island in its
    own band or in a neighbouring band of the copy."""
    own = row / 2
    neighbour = pitch + row / 2
    points = [width * k / math.ceil(width) for k in range(math.ceil(width) + 1)]

    def worst(columns, others):
        found = 0.0
        for x in points:
            found = max(found, min([abs(x - c) + own for c in columns] + [abs(x - c) + neighbour for c in others]))
            if found > target:
                break
        return found

    def layouts(number):
        yield [(j + 0.5) * width / number for j in range(number)]
        if number > 1:
            inset = 5.0
            while inset < width / (2 * number):
                yield [inset + j * (width - 2 * inset) / (number - 1) for j in range(number)]
                inset += 5.0

    # A layout can only work where each band's own islands and its neighbours'
    # together span the band
    evens, odds = (count + 1) // 2, count // 2
    spans = 2 * (target - own), 2 * max(0.0, target - neighbour)
    options = []
    for first in range(1, math.ceil(width / 10) + 1):
        for second in range(1, math.ceil(width / 10) + 1):
            if count > 1 and min(first * spans[0] + second * spans[1], second * spans[0] + first * spans[1]) < width:
                continue
            if count == 1 and first * spans[0] < width:
                continue
            options.append((evens * first + odds * second, first, second))
    for _, first, second in sorted(options):
        best = None
        for even in layouts(first):
            for odd in layouts(second):
                if count == 1:
                    reach = worst(even, [])
                else:
                    reach = max(worst(even, odd), worst(odd, even))
                if reach <= target and (best is None or reach < best[0]):
                    best = (reach, even, odd)
        if best:
            return best
    return None


# ISLANDS


def island_cells(masters):
    """Roles and masters of one island, its tie cells included."""
    low_pins = sum(len(low) for _, _, low, _ in ISLAND)
    high_pins = sum(len(high) for _, _, _, high in ISLAND)
    ties = [(f"lo{k}", TIE_LOW[0], [], []) for k in range(math.ceil(low_pins / TIE_LOADS))]
    ties += [(f"hi{k}", TIE_HIGH[0], [], []) for k in range(math.ceil(high_pins / TIE_LOADS))]
    members = list(ISLAND) + ties
    for _, cell, _, _ in members:
        if cell not in masters or not masters[cell]["size"]:
            raise Failure(f"no LEF view of {cell}")
    return members, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="floorplan plan (Tcl)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=95.0,
                        help="largest distance from a point of the cell area to an island, um")
    parser.add_argument("--pitch", type=float, default=90.0, help="rows and columns of the plain islands, um")
    parser.add_argument("--tcl", required=True, help="cells, nets and connections for the floorplan hook")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", help="island centres")
    arguments = parser.parse_args()
    lines = []
    try:
        status = run(arguments, lines)
    except Failure as failure:
        lines.append(f"spare_floorplan: FAIL: {failure}")
        status = 1
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def run(arguments, lines):
    plan = read_plan(arguments.plan)
    masters = read_lef(arguments.lef)
    site_width, row_height = read_site(arguments.lef)
    plan["row_height"] = row_height
    geometry = floorplan(plan, masters)
    core = geometry["core"]
    step, row = dbu(site_width), dbu(row_height)
    target = arguments.target * UNITS
    zones = zones_of(plan["regions"])
    members, ties = island_cells(masters)
    lines.append(f"plan {arguments.plan}: core {plan['core'][2] - plan['core'][0]:.2f} x "
                 f"{plan['core'][3] - plan['core'][1]:.2f} um, {len(geometry['macros'])} macros, "
                 f"{len(geometry['soft'])} channels kept free, {len(zones)} triplication zones")

    # FREE SITES
    # Rows of the whole core, without the macros, rings, keep-outs, the channels
    # kept free and the rows of the frame registers
    rows = []
    for index in range((core[3] - core[1]) // row):
        rows.append({"name": f"ROW_{index}", "site": "CoreSite", "x": core[0], "y": core[1] + index * row,
                     "orient": "N" if index % 2 == 0 else "FS", "count": (core[2] - core[0]) // step, "step": step})
    layout = {"units": UNITS, "rows": rows, "blockages": [],
              "regions": {name: [tuple(dbu(v) for v in box) for box in boxes] for name, _, boxes in plan["regions"]},
              "components": [(name, master, box[0], box[1], "N" if orient == "R0" else "FS")
                             for name, (master, orient, box) in geometry["macros"].items()]}
    hard = geometry["rings"] + list(geometry["keepouts"].values())
    sites = Sites(layout, masters, hard + geometry["soft"] + geometry["frame_rows"])
    blocked = [box for _, _, box in geometry["macros"].values()] + hard + geometry["soft"]

    # COPY ISLANDS
    # One column layout serves a whole zone, so the islands of the three copies
    # in one band period stand at the same columns and make trios.
    positions = []
    for zone, letters in sorted(zones.items()):
        bands = letters["a"]
        x0, x1 = bands[0][0], bands[0][2]
        pitch = (bands[-1][1] - bands[0][1]) / (len(bands) - 1) if len(bands) > 1 else 0.0
        found = band_columns((x1 - x0) / UNITS, len(bands), pitch / UNITS, arguments.target, row_height)
        if found is None:
            raise Failure(f"zone {zone}: no column layout keeps its bands within {arguments.target:.1f} um")
        reach, even, odd = found
        for period in range(len(bands)):
            for column, offset in enumerate(even if period % 2 == 0 else odd):
                for letter in "abc":
                    band = letters[letter][period]
                    positions.append({"kind": "trio", "zone": zone, "letter": letter, "period": period,
                                      "column": column, "region": f"tmr_{zone}_{letter}",
                                      "target": (x0 + dbu(offset), (band[1] + band[3]) / 2)})
        lines.append(f"zone {zone}: {len(bands)} bands of {(x1 - x0) / UNITS:.2f} um a copy, "
                     f"{len(even)} and {len(odd)} islands in alternate bands, "
                     f"{sum(1 for p in positions if p['zone'] == zone) // 3} a copy, "
                     f"{reach:.1f} um planned")

    # PLAIN ISLANDS
    # As in release 1.2: channels between the macros and keep-outs get rows and
    # columns at the pitch, a row along each keep-out with SRAM pins, and an island
    # at every second crossing elsewhere, alternating from row to row. Positions in
    # a triplication zone or a channel kept free are dropped.
    grid = dbu(arguments.pitch)
    inset = row
    edges = []
    for name, box in geometry["keepouts"].items():
        edges.append(("bottom" if geometry["macros"][name][1] == "R0" else "top", box))
    zone_boxes = []
    for letters in zones.values():
        boxes = [box for bands in letters.values() for box in bands]
        zone_boxes.append((min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes)))
    free = channels(core, [box for _, _, box in geometry["macros"].values()] + hard, dbu(10.0))
    grid_count = 0
    for x0, y0, x1, y1 in sorted(free, key=lambda box: (box[1], box[0])):
        anchors = {}
        edge_spans = []
        for edge, (hx0, hy0, hx1, hy1) in edges:
            if overlap(hx0, hx1, x0, x1) <= 0:
                continue
            if edge == "bottom" and hy0 == y1:
                anchors["high"] = y1 - inset
                edge_spans.append((y1 - inset, hx0, hx1))
            if edge == "top" and hy1 == y0:
                anchors["low"] = y0 + inset
                edge_spans.append((y0 + inset, hx0, hx1))
        for j, y in enumerate(spread(y0, y1, grid, anchors.get("low"), anchors.get("high"))):
            for i, x in enumerate(spread(x0, x1, grid)):
                on_edge = any(y == ey and ex0 - grid / 2 <= x <= ex1 + grid / 2 for ey, ex0, ex1 in edge_spans)
                if not on_edge and (i + j) % 2:
                    continue
                grid_count += 1
                if any(inside((x, y), box) for box in zone_boxes + geometry["soft"]):
                    continue
                positions.append({"kind": "edge" if on_edge else "channel", "target": (x, y)})
    lines.append(f"plain grid: {grid_count} positions at {arguments.pitch:.0f} um, "
                 f"{sum(1 for p in positions if p['kind'] != 'trio')} outside the zones and the channels kept free")

    # POINTS TO REACH
    # Every point of the cell area must lie within the target of an island; a point
    # of a copy's band also of an island of that copy.
    sample = dbu(SAMPLE)
    points = []
    y = core[1] + sample / 2
    while y < core[3]:
        x = core[0] + sample / 2
        while x < core[2]:
            if not any(inside((x, y), box) for box in blocked):
                points.append((x, y))
            x += sample
        y += sample
    band_points = {}
    for zone, letters in zones.items():
        for letter, bands in letters.items():
            chosen = band_points.setdefault(f"tmr_{zone}_{letter}", [])
            for bx0, by0, bx1, by1 in bands:
                for offset in range(0, bx1 - bx0 + 1, UNITS):
                    for y in range(by0 + row // 2, by1, row):
                        chosen.append((bx0 + offset, y))

    # GAPS
    # A point still beyond the target gets a plain island of its own, the worst first
    reach = [min((distance(point, p["target"]) for p in positions), default=math.inf) for point in points]
    gaps = 0
    while True:
        worst = max(range(len(points)), key=lambda k: reach[k], default=None)
        if worst is None or reach[worst] <= target:
            break
        gaps += 1
        if gaps > 100:
            raise Failure("more than 100 islands added at points beyond the target")
        centre = points[worst]
        positions.append({"kind": "gap", "target": centre})
        lines.append(f"gap: point {centre[0] / UNITS:.1f} {centre[1] / UNITS:.1f} was {reach[worst] / UNITS:.1f} um "
                     f"from the nearest island, one island added at it")
        reach = [min(value, distance(point, centre)) for value, point in zip(reach, points)]

    # CELLS IN FREE SITES
    # The islands of a copy take the two rows of their band, plain ones the free
    # rows outside every band; each cell goes, widest first, to the free sites
    # nearest the island's centre.
    def width_of(cell):
        return round(masters[cell]["size"][0] * UNITS / step)

    def centre_of(placed):
        centres = [(x + masters[cell]["size"][0] * UNITS / 2, y + masters[cell]["size"][1] * UNITS / 2)
                   for cell, x, y, _ in placed.values()]
        return (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))

    number = 0
    plain = sorted((p for p in positions if p["kind"] != "trio"), key=lambda p: (p["target"][1], p["target"][0]))
    for position in plain:
        number += 1
        position["name"] = f"i{number:03d}"
    trio_numbers = {}
    for position in sorted((p for p in positions if p["kind"] == "trio"),
                           key=lambda p: (p["zone"], p["period"], p["column"], p["letter"])):
        key = (position["zone"], position["period"], position["column"])
        if key not in trio_numbers:
            number += 1
            trio_numbers[key] = number
        position["name"] = f"i{trio_numbers[key]:03d}{position['letter']}"
    if number > 999:
        raise Failure(f"{number} island numbers, more than three digits hold")
    for position in sorted(positions, key=lambda p: p["name"]):
        placed = {}
        band = position.get("region")
        for role, cell, _, _ in sorted(members, key=lambda m: -masters[m[1]]["size"][0]):
            spot = sites.place(width_of(cell), *position["target"], band, inset if band else 6 * inset)
            if spot is None:
                where = band or "the rows outside the bands"
                raise Failure(f"island {position['name']}: no free sites for {role} ({cell}) in {where} near "
                              f"{position['target'][0] / UNITS:.1f} {position['target'][1] / UNITS:.1f}")
            placed[role] = (cell, spot[0], spot[1], spot[2])
        position["placed"] = placed
        position["centre"] = centre_of(placed)

    # REACH OF THE PLACED ISLANDS
    faults = []
    copy_worst = {}
    for region, chosen in sorted(band_points.items()):
        centres = [p["centre"] for p in positions if p.get("region") == region]
        far = max(((min((distance(point, c) for c in centres), default=math.inf), point) for point in chosen))
        copy_worst[region] = far
        if far[0] > target:
            faults.append(f"{region}: point {far[1][0] / UNITS:.1f} {far[1][1] / UNITS:.1f} of its bands is "
                          f"{far[0] / UNITS:.1f} um from the nearest island of its copy")
    centres = [p["centre"] for p in positions]
    plain_worst = max(((min(distance(point, c) for c in centres), point) for point in points), default=(0.0, None))
    if plain_worst[0] > target:
        faults.append(f"point {plain_worst[1][0] / UNITS:.1f} {plain_worst[1][1] / UNITS:.1f} of the cell area is "
                      f"{plain_worst[0] / UNITS:.1f} um from the nearest island")

    # TIE NETS
    # The island's inputs in order along x, at most TIE_LOADS to each tie
    cells, nets, connections = [], [], []
    for position in sorted(positions, key=lambda p: p["name"]):
        island, placed = position["name"], position["placed"]
        for kind_name, output, tie_cell in (("low", TIE_LOW[1], TIE_LOW[0]), ("high", TIE_HIGH[1], TIE_HIGH[0])):
            pins = [(role, pin) for role, _, low, high in ISLAND for pin in (low if kind_name == "low" else high)]
            pins.sort(key=lambda item: (placed[item[0]][1], item[1]))
            tie_roles = sorted((role for role, cell, _, _ in ties if cell == tie_cell), key=lambda r: placed[r][1])
            for group, role in zip([pins[i:i + TIE_LOADS] for i in range(0, len(pins), TIE_LOADS)], tie_roles):
                net = f"{PREFIX}{island}_tie_{role}"
                nets.append(net)
                connections.append((f"{PREFIX}{island}_{role}", output, net))
                connections.extend((f"{PREFIX}{island}_{cell_role}", pin, net) for cell_role, pin in group)
        for role, (cell, x, y, orient) in sorted(placed.items()):
            cells.append((f"{PREFIX}{island}_{role}", cell, x, y, orient))

    # REPORT
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / UNITS ** 2
    area = sum(masters[c[1]]["size"][0] * masters[c[1]]["size"][1] for c in cells)
    lines.append("")
    lines.append(f"{'islands':<28} {'count':>6} {'worst um':>9}")
    for region, (far, _) in copy_worst.items():
        count = sum(1 for p in positions if p.get("region") == region)
        lines.append(f"{region:<28} {count:>6} {far / UNITS:>9.2f}")
    for kind in ("edge", "channel", "gap"):
        lines.append(f"{'plain, ' + kind:<28} {sum(1 for p in positions if p['kind'] == kind):>6}")
    lines.append(f"{'all, any island':<28} {len(positions):>6} {plain_worst[0] / UNITS:>9.2f}")
    lines.append("")
    lines.append(f"cells: {len(cells)} ({len(members)} an island, {len(ties)} of them ties), tie nets: {len(nets)}, "
                 f"tied pins: {len(connections) - len(nets)}")
    lines.append(f"spare area: {area:.0f} um2, {100 * area / core_area:.2f} points of the core's "
                 f"{core_area:.0f} um2")
    for fault in faults:
        lines.append(f"spare_floorplan: FAIL: {fault}")
    if faults:
        return 1

    # LAYOUT DATA
    database_orient = {"N": "R0", "FS": "MX"}
    tcl = [f"# Generated by scripts/spare_floorplan.py from {arguments.plan}; do not edit.",
           f"set spare_units {UNITS}", "set spare_cells {"]
    tcl.extend(f"  {{{name} {cell} {x} {y} {database_orient[orient]}}}" for name, cell, x, y, orient in cells)
    tcl += ["}", "set spare_nets {"]
    tcl.extend(f"  {net}" for net in nets)
    tcl += ["}", "set spare_connections {"]
    tcl.extend(f"  {{{inst} {pin} {net}}}" for inst, pin, net in connections)
    tcl.append("}")
    Path(arguments.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.tcl).write_text("\n".join(tcl) + "\n")
    if arguments.csv:
        rows_out = ["island,kind,band,x_um,y_um"]
        for position in sorted(positions, key=lambda p: p["name"]):
            x, y = position["centre"]
            rows_out.append(f"{position['name']},{position['kind']},{position.get('region', '-')},"
                            f"{x / UNITS:.3f},{y / UNITS:.3f}")
        Path(arguments.csv).write_text("\n".join(rows_out) + "\n")
    lines.append(f"spare_floorplan: {len(positions)} islands, {len(cells)} cells written to {arguments.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
