#!/usr/bin/env python3
"""Spare-cell islands for a routed layout: positions, cells in free sites, tie nets."""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

# ISLAND CONTENTS
# Role, cell, inputs tied low, inputs tied high
ISLAND = [
    ("dff0", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK"], ["RESET_B"]),
    ("dff1", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK"], ["RESET_B"]),
    ("buf0", "sg13g2_buf_4", ["A"], []),
    ("inv0", "sg13g2_inv_1", ["A"], []),
    ("inv1", "sg13g2_inv_1", ["A"], []),
    ("nand0", "sg13g2_nand2_1", ["A", "B"], []),
    ("nand1", "sg13g2_nand2_1", ["A", "B"], []),
    ("nor0", "sg13g2_nor2_1", ["A", "B"], []),
    ("nor1", "sg13g2_nor2_1", ["A", "B"], []),
    ("aoi0", "sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], []),
    ("oai0", "sg13g2_o21ai_1", ["A1", "A2", "B1"], []),
    ("mux0", "sg13g2_mux2_1", ["A0", "A1", "S"], []),
    ("xor0", "sg13g2_xor2_1", ["A", "B"], []),
]
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOADS = 8                         # the library's fanout limit
PREFIX = "spare_"

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
COPY = re.compile(r"_tmr_(?:reset_sync_)?([abc])[./]")
BAND = re.compile(r"tmr_(\w+)_([abc])$")


class Failure(Exception):
    pass


LOG = []


# LEF


def read_lef(paths):
    """Master -> size, block flag and the boxes of its signal pins."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing LEF {path}")
        macro = pin = None
        power = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                masters[macro] = {"size": None, "block": False, "pins": []}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1:2] == ["BLOCK"]
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin, power = words[1], False
            elif pin and words[0] == "USE" and words[1:2] and words[1] in ("POWER", "GROUND"):
                power = True
            elif pin and words[0] == "RECT" and len(words) >= 5 and not power:
                masters[macro]["pins"].append(tuple(float(v) for v in words[1:5]))
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                macro = None
    return masters


# DEF


def read_def(path, masters):
    if not Path(path).is_file():
        raise Failure(f"missing DEF {path}")
    layout = {"rows": [], "components": [], "blockages": [], "regions": {}, "units": None, "core": None}
    section = None
    statement = []
    ended = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout["rows"].append({"name": words[1], "site": words[2], "x": int(words[3]),
                                           "y": int(words[4]), "orient": words[5], "count": int(words[7]),
                                           "step": int(words[11])})
                elif stripped.split()[:1] in (["COMPONENTS"], ["BLOCKAGES"], ["REGIONS"]):
                    section = stripped.split()[0]
                elif stripped == "END DESIGN":
                    ended = True
                continue
            if stripped == f"END {section}":
                section = None
                statement = []
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", text)
                if not found:
                    raise Failure(f"unparsed component: {text[:80]}")
                name, master, rest = found.groups()
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
                if not place:
                    raise Failure(f"component {name} is not placed")
                layout["components"].append((name, master, int(place.group(2)), int(place.group(3)),
                                             place.group(4)))
            elif section == "BLOCKAGES":
                found = re.match(r"-\s+PLACEMENT\s*(\+\s*SOFT)?.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    layout["blockages"].append((tuple(int(v) for v in found.groups()[1:]), bool(found.group(1))))
                elif not text.startswith("- LAYER"):
                    raise Failure(f"unparsed blockage: {text[:80]}")
            elif section == "REGIONS":
                found = re.match(r"-\s+(\S+)\s+(.*?)(\+.*)?;$", text)
                points = [int(v) for v in re.findall(r"-?\d+", found.group(2))] if found else []
                if not found or not points or len(points) % 4:
                    raise Failure(f"unparsed region: {text[:80]}")
                layout["regions"][found.group(1)] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
    if not ended:
        raise Failure(f"{path} has no END DESIGN (cut short?)")
    if not layout["units"] or not layout["rows"] or not layout["components"]:
        raise Failure(f"{path} lacks units, rows or components")
    for name, master, *_ in layout["components"]:
        if master not in masters or not masters[master]["size"]:
            raise Failure(f"no LEF size for {master} ({name})")
        if name.startswith(PREFIX):
            raise Failure(f"{name} exists already: the layout has spares")
    return layout


# GEOMETRY


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


def component_box(component, masters, units):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def pin_edges(master, orient):
    """Edges of the placed macro that carry its signal pins."""
    width, height = master["size"]
    edges = set()
    for x0, y0, x1, y1 in master["pins"]:
        if y0 <= 1.0:
            edges.add("bottom")
        if y1 >= height - 1.0:
            edges.add("top")
        if x0 <= 1.0:
            edges.add("left")
        if x1 >= width - 1.0:
            edges.add("right")
    flip_y = {"bottom": "top", "top": "bottom"}
    flip_x = {"left": "right", "right": "left"}
    if orient in ("FS", "S"):
        edges = {flip_y.get(edge, edge) for edge in edges}
    if orient in ("FN", "S"):
        edges = {flip_x.get(edge, edge) for edge in edges}
    return edges


def halos(layout, masters):
    """The keep-out along each SRAM edge with pins: (macro, edge, box)."""
    units = layout["units"]
    found = []
    for component in layout["components"]:
        master = masters[component[1]]
        if not master["block"]:
            continue
        mx0, my0, mx1, my1 = component_box(component, masters, units)
        for edge in sorted(pin_edges(master, component[4])):
            best = None
            for (bx0, by0, bx1, by1), soft in layout["blockages"]:
                if soft or overlap(bx0, bx1, mx0, mx1) < 0.5 * (mx1 - mx0):
                    continue
                touches = {"bottom": by1 == my0, "top": by0 == my1}.get(edge, False)
                depth = by1 - by0
                if touches and (best is None or depth > best[3] - best[1]):
                    best = (bx0, by0, bx1, by1)
            if best is None:
                raise Failure(f"{component[0]}: no keep-out along its {edge} pin edge")
            found.append((component[0], edge, best))
    return found


def channels(core, obstacles, least):
    """Free rectangles between obstacles: horizontal slabs, joined upwards where
    their free spans agree."""
    cx0, cy0, cx1, cy1 = core
    breaks = sorted({cy0, cy1} | {min(max(v, cy0), cy1) for box in obstacles for v in (box[1], box[3])})
    open_channels = {}
    done = []
    for low, high in zip(breaks, breaks[1:]):
        if high <= low:
            continue
        spans = [(cx0, cx1)]
        for ox0, oy0, ox1, oy1 in obstacles:
            if overlap(oy0, oy1, low, high) <= 0:
                continue
            cut = []
            for sx0, sx1 in spans:
                if ox1 <= sx0 or ox0 >= sx1:
                    cut.append((sx0, sx1))
                    continue
                if ox0 > sx0:
                    cut.append((sx0, ox0))
                if ox1 < sx1:
                    cut.append((ox1, sx1))
            spans = cut
        current = {}
        for span in spans:
            if span in open_channels:
                current[span] = (open_channels[span][0], high)
            else:
                current[span] = (low, high)
        for span, (y0, y1) in open_channels.items():
            if span not in current:
                done.append((span[0], y0, span[1], y1))
        open_channels = current
    done.extend((span[0], y0, span[1], y1) for span, (y0, y1) in open_channels.items())
    return [box for box in done if box[2] - box[0] >= least and box[3] - box[1] >= least]


def spread(low, high, pitch, anchor_low=None, anchor_high=None):
    """Positions in [low, high] at most PITCH apart, ends within half a pitch of a
    free edge, or exactly at an anchor."""
    start = anchor_low if anchor_low is not None else None
    end = anchor_high if anchor_high is not None else None
    if start is not None and end is not None:
        gaps = max(1, math.ceil((end - start) / pitch - 1e-9))
        return [start + k * (end - start) / gaps for k in range(gaps + 1)] if end > start else [start]
    if start is not None or end is not None:
        fixed = start if start is not None else end
        far = high - pitch / 2 if start is not None else low + pitch / 2
        gaps = math.ceil(abs(far - fixed) / pitch - 1e-9) if abs(far - fixed) > 1e-6 else 0
        if gaps == 0 or (far - fixed) * (1 if start is not None else -1) <= 0:
            return [fixed]
        return sorted(fixed + k * (far - fixed) / gaps for k in range(gaps + 1))
    count = max(1, math.ceil((high - low) / pitch - 1e-9))
    step = (high - low) / count
    return [low + step / 2 + k * step for k in range(count)]


# FREE SITES


class Sites:
    """Free sites of every row, after every cell but fill, the macros and the
    placement blockages are taken out."""

    def __init__(self, layout, masters, obstacles):
        self.units = layout["units"]
        self.rows = sorted(layout["rows"], key=lambda row: (row["y"], row["x"]))
        self.height = round(min(masters[m]["size"][1] for m in (ISLAND[0][1], TIE_LOW[0])) * self.units)
        self.taken = [bytearray(row["count"]) for row in self.rows]
        self.bands = {}
        self.mark = [bytearray(row["count"]) for row in self.rows]
        for name, boxes in sorted(layout["regions"].items()):
            code = self.bands.setdefault(name, len(self.bands) + 1)
            for bx0, by0, bx1, by1 in boxes:
                for index, row in enumerate(self.rows):
                    if by0 <= row["y"] and row["y"] + self.height <= by1:
                        start = max(0, -((row["x"] - bx0) // row["step"]))
                        stop = min(row["count"], (bx1 - row["x"]) // row["step"])
                        for site in range(start, stop):
                            self.mark[index][site] = code
        by_y = {}
        for index, row in enumerate(self.rows):
            by_y.setdefault(row["y"], []).append(index)
        self.row_ys = sorted(by_y)
        self.by_y = by_y
        for component in layout["components"]:
            if FILL.match(component[1]):
                continue
            self.take_box(component_box(component, masters, self.units))
        for box in obstacles:
            self.take_box(box)

    def take_box(self, box):
        x0, y0, x1, y1 = box
        first = bisect.bisect_left(self.row_ys, y0 - self.height + 1)
        for y in self.row_ys[first:]:
            if y >= y1:
                break
            for index in self.by_y[y]:
                row = self.rows[index]
                start = max(0, (x0 - row["x"]) // row["step"])
                stop = min(row["count"], -((row["x"] - x1) // row["step"]))
                for site in range(start, stop):
                    self.taken[index][site] = 1

    def place(self, width_sites, target_x, target_y, band, reach):
        """The free position nearest the target (cell centre) in rows within REACH,
        inside BAND, or outside every band when BAND is None."""
        code = self.bands[band] if band else 0
        best = None
        for index, row in enumerate(self.rows):
            dy = abs(row["y"] + self.height / 2 - target_y)
            if dy > reach or (best is not None and dy >= best[0]):
                continue
            taken = self.taken[index]
            mark = self.mark[index]
            centre = round((target_x - row["x"]) / row["step"] - width_sites / 2)
            for offset in range(0, row["count"]):
                if best is not None and dy + offset * row["step"] >= best[0]:
                    break
                for start in (centre - offset, centre + offset) if offset else (centre,):
                    if start < 0 or start + width_sites > row["count"]:
                        continue
                    if any(taken[start:start + width_sites]):
                        continue
                    if any(site != code for site in mark[start:start + width_sites]):
                        continue
                    x = row["x"] + start * row["step"]
                    cost = dy + abs(x + width_sites * row["step"] / 2 - target_x)
                    if best is None or cost < best[0]:
                        best = (cost, index, start)
        if best is None:
            return None
        _, index, start = best
        for site in range(start, start + width_sites):
            self.taken[index][site] = 1
        row = self.rows[index]
        return row["x"] + start * row["step"], row["y"], row["orient"], index, start

    def release(self, index, start, width_sites):
        for site in range(start, start + width_sites):
            self.taken[index][site] = 0


# ISLAND POSITIONS


def zones(layout):
    """Triplication zones from the regions: x span and periods of (a, b, c) bands."""
    found = {}
    for name, boxes in layout["regions"].items():
        match = BAND.match(name)
        if match:
            found.setdefault(match.group(1), {})[match.group(2)] = sorted(boxes, key=lambda box: box[1])
    result = {}
    for zone, letters in sorted(found.items()):
        if sorted(letters) != ["a", "b", "c"] or len({len(boxes) for boxes in letters.values()}) != 1:
            raise Failure(f"zone {zone}: regions of its three copies do not match")
        periods = list(zip(letters["a"], letters["b"], letters["c"]))
        x0 = min(box[0] for boxes in letters.values() for box in boxes)
        x1 = max(box[2] for boxes in letters.values() for box in boxes)
        y0 = min(box[1] for boxes in letters.values() for box in boxes)
        y1 = max(box[3] for boxes in letters.values() for box in boxes)
        result[zone] = {"periods": periods, "box": (x0, y0, x1, y1)}
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, default=100.0, help="most distance between rows and columns, um")
    parser.add_argument("--target", type=float, default=90.0,
                        help="register to island distance aimed at before legalization, um")
    parser.add_argument("--registers", default=r"sg13g2_s?dfr.*", help="masters of the registers")
    parser.add_argument("--tcl", required=True, help="cells, nets and connections for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", help="island centres (CSV)")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    for _, cell, _, _ in ISLAND:
        if cell not in masters:
            raise Failure(f"no LEF view of {cell}")
    layout = read_def(arguments.def_file, masters)
    units = layout["units"]
    um = float(units)
    xs = [row["x"] for row in layout["rows"]] + [row["x"] + row["count"] * row["step"] for row in layout["rows"]]
    ys = [row["y"] for row in layout["rows"]]
    core = (min(xs), min(ys), max(xs), max(ys) + round(masters[ISLAND[0][1]]["size"][1] * units))
    lines = LOG

    # OBSTACLES
    obstacles = [component_box(c, masters, units) for c in layout["components"] if masters[c[1]]["block"]]
    hard = [box for box, soft in layout["blockages"] if not soft]
    soft = [box for box, soft in layout["blockages"] if soft]
    pin_halos = halos(layout, masters)
    lines.append(f"core {core[0] / um:.2f} {core[1] / um:.2f} {core[2] / um:.2f} {core[3] / um:.2f} um, "
                 f"{len(obstacles)} macros, {len(hard)} hard and {len(soft)} soft placement blockages")
    for name, edge, box in pin_halos:
        lines.append(f"pin edge: {name} {edge}, keep-out y {box[1] / um:.2f} to {box[3] / um:.2f}, "
                     f"x {box[0] / um:.2f} to {box[2] / um:.2f}")

    # CHANNELS
    # Channels are cut by the macros and their hard keep-outs; soft blockages only
    # keep islands out of the channels between SRAMs.
    # Rows and columns at the target rather than at the limit, so that the
    # alternating layout keeps every point within the target.
    grid = min(arguments.pitch, arguments.target) * um
    inset = round(masters[ISLAND[0][1]]["size"][1] * units)
    free = channels(core, obstacles + hard, 10.0 * um)
    zone_plan = zones(layout)
    positions = []
    for x0, y0, x1, y1 in sorted(free, key=lambda box: (box[1], box[0])):
        anchors = {}
        edge_spans = []
        for name, edge, (hx0, hy0, hx1, hy1) in pin_halos:
            if overlap(hx0, hx1, x0, x1) <= 0:
                continue
            if edge == "bottom" and hy0 == y1:
                anchors["high"] = y1 - inset
                edge_spans.append((y1 - inset, hx0, hx1))
            if edge == "top" and hy1 == y0:
                anchors["low"] = y0 + inset
                edge_spans.append((y0 + inset, hx0, hx1))
        rows = spread(y0, y1, grid, anchors.get("low"), anchors.get("high"))
        columns = spread(x0, x1, grid)
        lines.append(f"channel x {x0 / um:.1f} to {x1 / um:.1f}, y {y0 / um:.1f} to {y1 / um:.1f}: "
                     f"{len(rows)} rows{' (' + ', '.join(sorted(anchors)) + ' on pin edges)' if anchors else ''}, "
                     f"{len(columns)} columns")
        # Along a pin edge's keep-out a row holds an island at every column,
        # elsewhere at every second one, alternating from row to row, which keeps
        # every point within the grid spacing.
        for j, y in enumerate(rows):
            for i, x in enumerate(columns):
                on_edge = any(y == ey and ex0 - grid / 2 <= x <= ex1 + grid / 2 for ey, ex0, ex1 in edge_spans)
                if on_edge or (i + j) % 2 == 0:
                    positions.append(("edge" if on_edge else "channel", x, y))

    # Positions inside a triplication zone are replaced by the zone's trios
    def in_zone(x, y):
        for zone in zone_plan.values():
            zx0, zy0, zx1, zy1 = zone["box"]
            if zx0 <= x <= zx1 and zy0 <= y <= zy1:
                return True
        return False

    blocked = soft
    def in_soft(x, y):
        return any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocked)

    plain = [(kind, x, y) for kind, x, y in positions if not in_zone(x, y) and not in_soft(x, y)]

    # REGISTERS OF THE LAYOUT
    pattern = re.compile(arguments.registers + "$")
    registers = []
    for component in layout["components"]:
        if not pattern.match(component[1]):
            continue
        x0, y0, x1, y1 = component_box(component, masters, units)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        copy = COPY.search(component[0])
        zone = None
        if copy:
            for name, plan in zone_plan.items():
                for period in plan["periods"]:
                    band = period["abc".index(copy.group(1))]
                    if band[0] <= centre[0] <= band[2] and band[1] <= centre[1] <= band[3]:
                        zone = name
            if zone is None:
                raise Failure(f"register {component[0]} of copy {copy.group(1)} lies in no band of its copy")
        registers.append((component[0], centre, copy.group(1) if copy else None, zone))
    if not registers:
        raise Failure("no registers found")

    # FILLING THE GAPS
    # A plain island is added at each register that is still beyond the target.
    target = arguments.target * um
    sites = Sites(layout, masters, obstacles + hard + soft)

    def centre_of(kind, x, y, zone=None, period=None, letter=None):
        if zone is None:
            return (x, y)
        band = zone_plan[zone]["periods"][period]["abc".index(letter)]
        return (x, (band[1] + band[3]) / 2)

    # TRIOS
    # In a triplication zone each position holds a trio, one island in each copy's
    # band of one period. Trios are chosen to cover the copies' registers with the
    # fewest positions, because the bands are half full and each island needs two
    # free runs for its flip-flops: a position is taken where it covers the most
    # copy registers still beyond the target, among periods with room left.
    flop_sites = round(masters[ISLAND[0][1]]["size"][0] * units / layout["rows"][0]["step"])
    room = {}
    for index, row in enumerate(sites.rows):
        for band, code in sites.bands.items():
            run = 0
            for site in range(row["count"] + 1):
                free = site < row["count"] and sites.mark[index][site] == code and not sites.taken[index][site]
                if free:
                    run += 1
                    continue
                if run:
                    room.setdefault((band, row["y"]), 0)
                    room[(band, row["y"])] += run // flop_sites
                run = 0
    trios = []
    unreached = set()
    for zone, plan in zone_plan.items():
        zx0, zy0, zx1, zy1 = plan["box"]
        capacity = {}
        for k, period in enumerate(plan["periods"]):
            for letter, band in zip("abc", period):
                slots = sum(v for (name, y), v in room.items()
                            if name == f"tmr_{zone}_{letter}" and band[1] <= y < band[3])
                capacity[(k, letter)] = slots // 2
        members = [r for r in registers if r[3] == zone]
        candidates = []
        for k in range(len(plan["periods"])):
            x = zx0
            while x <= zx1:
                covered = set()
                for index, (name, centre, letter, _) in enumerate(members):
                    if distance(centre, centre_of("trio", x, 0, zone, k, letter)) <= target:
                        covered.add(index)
                candidates.append((k, x, covered))
                x += 10.0 * um
        cover_of = {(k, x): covered for k, x, covered in candidates}

        def candidates_cover(k, x):
            return cover_of[(k, x)]

        # Trios first; where no period has room in all three bands, single
        # islands of the copies that still have registers beyond the target.
        left = set(range(len(members)))
        singles = 0
        while left:
            best = None
            for k, x, covered in candidates:
                if any(capacity[(k, letter)] <= 0 for letter in "abc"):
                    continue
                gain = len(covered & left)
                if gain and (best is None or gain > best[0]):
                    best = (gain, k, x, covered)
            if best is None:
                break
            _, k, x, covered = best
            trios.append((zone, k, x, "abc"))
            left -= covered
            for letter in "abc":
                capacity[(k, letter)] -= 1
        while left:
            best = None
            for k, x, covered in candidates:
                for letter in "abc":
                    if capacity[(k, letter)] <= 0:
                        continue
                    gain = len({i for i in covered & left if members[i][2] == letter})
                    if gain and (best is None or gain > best[0]):
                        best = (gain, k, x, letter)
            if best is None:
                break
            _, k, x, letter = best
            trios.append((zone, k, x, letter))
            singles += 1
            left -= {i for i in candidates_cover(k, x) if members[i][2] == letter}
            capacity[(k, letter)] -= 1
        beyond = sorted(members[i][0] for i in left)
        lines.append(f"zone {zone}: {len(plan['periods'])} periods, x {zx0 / um:.1f} to {zx1 / um:.1f}, "
                     f"{len(members)} copy registers, {sum(1 for t in trios if t[0] == zone and t[3] == 'abc')} "
                     f"trios and {singles} single islands; {len(beyond)} copy registers have no island of "
                     f"their copy within {arguments.target:.0f} um, since their bands have no room"
                     f"{' (' + beyond[0] + ', ...)' if beyond else ''}")
        unreached.update(members[i][0] for i in left)

    def estimated():
        found = [("plain", centre_of(*p[:3]), None) for p in plain]
        for zone, k, x, letters in trios:
            for letter in letters:
                found.append((zone, centre_of("trio", x, 0, zone, k, letter), letter))
        return found

    added = 0
    while True:
        islands = estimated()
        worst = None
        for name, centre, letter, zone in registers:
            if letter is not None:
                continue
            reach = min(distance(centre, c) for _, c, _ in islands) if islands else float("inf")
            if reach > target and (worst is None or reach > worst[0]):
                worst = (reach, name, centre, letter, zone)
        if worst is None:
            break
        reach, name, centre, letter, zone = worst
        plain.append(("gap", centre[0], centre[1]))
        added += 1
        lines.append(f"gap: {name} {reach / um:.1f} um from the nearest island, one island added at it")
        if added > 200:
            raise Failure("more than 200 islands added for gaps: the positions do not cover the registers")

    # CELLS IN FREE SITES
    # Each island's cells go, widest first, to the free sites nearest its centre:
    # a plain island in rows of no band, a trio's islands in their own band.
    step = layout["rows"][0]["step"]
    islands_placed = []
    low_pins = sum(len(low) for _, _, low, _ in ISLAND)
    high_pins = sum(len(high) for _, _, _, high in ISLAND)
    ties = [(f"lo{k}", TIE_LOW[0], [], []) for k in range(math.ceil(low_pins / TIE_LOADS))]
    ties += [(f"hi{k}", TIE_HIGH[0], [], []) for k in range(math.ceil(high_pins / TIE_LOADS))]
    members = list(ISLAND) + ties

    def width_of(cell):
        return round(masters[cell]["size"][0] * units / step)

    def place_island(centre, band, reach):
        placed = {}
        for role, cell, _, _ in sorted(members, key=lambda m: -masters[m[1]]["size"][0]):
            spot = sites.place(width_of(cell), centre[0], centre[1], band, reach)
            if spot is None:
                remove_island(placed)
                return None
            placed[role] = (cell, *spot)
        return placed

    def remove_island(placed):
        for cell, _, _, _, index, start in placed.values():
            sites.release(index, start, width_of(cell))

    def middle(placed):
        boxes = [(x0 + masters[cell]["size"][0] * units / 2, y0 + masters[cell]["size"][1] * units / 2)
                 for cell, x0, y0, _, _, _ in placed.values()]
        return (sum(b[0] for b in boxes) / len(boxes), sum(b[1] for b in boxes) / len(boxes))

    number = 0
    trio_numbers = {}
    for kind, x, y in sorted(plain, key=lambda p: (p[2], p[1])):
        number += 1
        placed = place_island((x, y), None, 6 * inset)
        if placed is None:
            raise Failure(f"island i{number:03d}: no free sites near {x / um:.1f} {y / um:.1f}")
        islands_placed.append([f"i{number:03d}", kind, None, placed])
    for zone, k, x, letters in sorted(trios):
        number += 1
        for letter in letters:
            band = f"tmr_{zone}_{letter}"
            # A band that is full in its period takes the island in the nearest
            # period of the same copy with room.
            for shift in (0, 1, -1, 2, -2):
                if not 0 <= k + shift < len(zone_plan[zone]["periods"]):
                    continue
                placed = place_island(centre_of("trio", x, 0, zone, k + shift, letter), band, inset)
                if placed is not None:
                    break
            if placed is None:
                raise Failure(f"island i{number:03d}{letter}: no free sites in {band} near period {k}")
            if shift:
                lines.append(f"island i{number:03d}{letter}: its band is full in period {k}, "
                             f"placed in period {k + shift}")
            islands_placed.append([f"i{number:03d}{letter}", "trio" if letters == "abc" else "single", band, placed])

    # MEASURED GAPS
    # Islands that ended up away from their position leave registers beyond the
    # target: plain registers get a plain island at them, copy registers a single
    # island of their copy, where the band has room.
    def nearest(centre, band):
        return min(((distance(centre, middle(i[3])), i[0]) for i in islands_placed if band is None or i[2] == band),
                   default=(float("inf"), "no island"))

    given_up = set()
    for round_number in range(200):
        centres = {i[0]: middle(i[3]) for i in islands_placed}
        worst = None
        for name, centre, letter, zone in registers:
            if name in given_up:
                continue
            band = None if letter is None else f"tmr_{zone}_{letter}"
            choices = [centres[i[0]] for i in islands_placed if band is None or i[2] == band]
            reach = min(distance(centre, c) for c in choices) if choices else float("inf")
            if reach > target and (worst is None or reach > worst[0]):
                worst = (reach, name, centre, band)
        if worst is None:
            break
        reach, name, centre, band = worst
        number += 1
        island = f"i{number:03d}" + (band[-1] if band else "")
        if band is None:
            placed = place_island(centre, band, 6 * inset)
        else:
            # The register's own period first, then the neighbouring ones
            zone, letter = band[4:-2], band[-1]
            periods = zone_plan[zone]["periods"]
            own = min(range(len(periods)), key=lambda k: abs(centre_of("trio", 0, 0, zone, k, letter)[1] - centre[1]))
            placed = None
            for k in (own, own - 1, own + 1):
                if 0 <= k < len(periods):
                    trial = place_island(centre_of("trio", centre[0], 0, zone, k, letter), band, inset)
                    if trial is not None and distance(centre, middle(trial)) <= target:
                        placed = trial
                        break
                    if trial is not None:
                        if placed is None or distance(centre, middle(trial)) < distance(centre, middle(placed)):
                            if placed is not None:
                                remove_island(placed)
                            placed = trial
                        else:
                            remove_island(trial)
        if placed is not None and distance(centre, middle(placed)) < reach:
            islands_placed.append([island, "gap", band, placed])
            lines.append(f"gap: {name} {reach / um:.1f} um from the nearest island, {island} added at "
                         f"{distance(centre, middle(placed)) / um:.1f} um")
        else:
            if placed is not None:
                remove_island(placed)
            number -= 1
            given_up.add(name)
            lines.append(f"gap: {name} {reach / um:.1f} um from the nearest island, no room for a closer one")
    else:
        raise Failure("more than 200 islands added for gaps")

    # TIE NETS AND DATA
    # The island's inputs in order along x, at most TIE_LOADS to each tie
    cells = []
    nets = []
    connections = []
    plan_rows = []
    for island, kind, band, placed in islands_placed:
        for kind_name, output, cell in (("low", TIE_LOW[1], TIE_LOW[0]), ("high", TIE_HIGH[1], TIE_HIGH[0])):
            pins = [(role, pin) for role, _, low, high in ISLAND for pin in (low if kind_name == "low" else high)]
            pins.sort(key=lambda item: (placed[item[0]][1], item[1]))
            tie_roles = sorted((role for role, tie_cell, _, _ in ties if tie_cell == cell),
                               key=lambda role: placed[role][1])
            groups = [pins[i:i + TIE_LOADS] for i in range(0, len(pins), TIE_LOADS)]
            for group, role in zip(groups, tie_roles):
                net = f"{PREFIX}{island}_tie_{role}"
                nets.append(net)
                connections.append((f"{PREFIX}{island}_{role}", output, net))
                for cell_role, pin in group:
                    connections.append((f"{PREFIX}{island}_{cell_role}", pin, net))
        for role, (cell, x0, y0, orient, _, _) in sorted(placed.items()):
            cells.append((f"{PREFIX}{island}_{role}", cell, x0, y0, orient))
        real = middle(placed)
        spread_um = max(distance(real, (x0, y0)) for _, x0, y0, _, _, _ in placed.values()) / um
        plan_rows.append(f"{island},{kind},{band or '-'},{real[0] / um:.3f},{real[1] / um:.3f},{spread_um:.1f}")

    # COVERAGE BEFORE LEGALIZATION
    worst = {}
    for name, centre, letter, zone in registers:
        band = None if letter is None else f"tmr_{zone}_{letter}"
        reach, island = nearest(centre, band)
        group = band or "all"
        if group not in worst or reach > worst[group][0]:
            worst[group] = (reach, name, island)

    # REPORT
    counts = {}
    for _, kind, _, _ in islands_placed:
        counts[kind] = counts.get(kind, 0) + 1
    lines.append(f"islands: {len(islands_placed)} ({', '.join(f'{v} {k}' for k, v in sorted(counts.items()))}), "
                 f"{sum(1 for t in trios if t[3] == 'abc')} trio positions")
    lines.append(f"cells: {len(cells)} ({len(ISLAND)} logic and {len(cells) // len(islands_placed) - len(ISLAND)} "
                 f"ties an island), tie nets: {len(nets)}, tied pins: "
                 f"{len(connections) - len(nets)}")
    area = sum(masters[c[1]]["size"][0] * masters[c[1]]["size"][1] for c in cells)
    lines.append(f"spare area: {area:.0f} um2")
    for group, (reach, name, island) in sorted(worst.items()):
        lines.append(f"worst register, {group}: {name} {reach / um:.1f} um from {island}"
                     if island != "no island" else f"worst register, {group}: {name} has no island of its band")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("channel", "pin edge"))))

    # LAYOUT DATA
    tcl = [f"# Generated by scripts/spare_islands.py from {arguments.def_file}; do not edit."]
    tcl.append("set spare_cells {")
    database_orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    tcl.extend(f"  {{{name} {cell} {x} {y} {database_orient[orient]}}}" for name, cell, x, y, orient in cells)
    tcl.append("}")
    tcl.append("set spare_nets {")
    tcl.extend(f"  {net}" for net in nets)
    tcl.append("}")
    tcl.append("set spare_connections {")
    tcl.extend(f"  {{{inst} {pin} {net}}}" for inst, pin, net in connections)
    tcl.append("}")
    Path(arguments.tcl).write_text("\n".join(tcl) + "\n")
    if arguments.plan:
        Path(arguments.plan).write_text("island,kind,band,x_um,y_um,spread_um\n" + "\n".join(plan_rows) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("\n".join(line for line in LOG if not line.startswith(("channel", "pin edge"))))
        print(f"spare_islands: {failure}")
        sys.exit(1)
