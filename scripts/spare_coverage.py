#!/usr/bin/env python3
"""Manhattan distance from every register of a placed DEF to the nearest complete spare-cell island."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

# ISLAND CONTENTS
# Every spare input is tied: RESET_B high, all other inputs low. Outputs are open.
Role = namedtuple("Role", "master low high outputs")
ROLES = {
    "dff0": Role("sg13g2_sdfrbpq_1", ("D", "SCD", "SCE", "CLK"), ("RESET_B",), ("Q",)),
    "dff1": Role("sg13g2_sdfrbpq_1", ("D", "SCD", "SCE", "CLK"), ("RESET_B",), ("Q",)),
    "buf0": Role("sg13g2_buf_4", ("A",), (), ("X",)),
    "inv0": Role("sg13g2_inv_1", ("A",), (), ("Y",)),
    "inv1": Role("sg13g2_inv_1", ("A",), (), ("Y",)),
    "nand0": Role("sg13g2_nand2_1", ("A", "B"), (), ("Y",)),
    "nand1": Role("sg13g2_nand2_1", ("A", "B"), (), ("Y",)),
    "nor0": Role("sg13g2_nor2_1", ("A", "B"), (), ("Y",)),
    "nor1": Role("sg13g2_nor2_1", ("A", "B"), (), ("Y",)),
    "aoi0": Role("sg13g2_a22oi_1", ("A1", "A2", "B1", "B2"), (), ("Y",)),
    "oai0": Role("sg13g2_o21ai_1", ("A1", "A2", "B1"), (), ("Y",)),
    "mux0": Role("sg13g2_mux2_1", ("A0", "A1", "S"), (), ("X",)),
    "xor0": Role("sg13g2_xor2_1", ("A", "B"), (), ("X",)),
    "lo0": Role("sg13g2_tielo", (), (), ("L_LO",)),
    "lo1": Role("sg13g2_tielo", (), (), ("L_LO",)),
    "lo2": Role("sg13g2_tielo", (), (), ("L_LO",)),
    "lo3": Role("sg13g2_tielo", (), (), ("L_LO",)),
    "hi0": Role("sg13g2_tiehi", (), (), ("L_HI",)),
}
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"

SPARE = re.compile(r"spare_(i\d{3}([abc])?)_(\w+)$")
COPY = re.compile(r"_tmr_(?:reset_sync_)?([abc])[/.]")
BAND = re.compile(r"tmr_\w+_([abc])$")
SEQUENTIAL = r"sg13g2_s?df\w*|sg13g2_dl[hl]\w*"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    # Size and signal pin directions of every macro
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing LEF {path}")
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                masters[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                masters[macro]["pins"][pin] = words[1].rstrip(";")
            elif pin and words[0] == "USE" and len(words) >= 2 and words[1].rstrip(";") in ("POWER", "GROUND"):
                del masters[macro]["pins"][pin]
                pin = None
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                macro = None
    if not any(master["size"] for master in masters.values()):
        raise Failure("no cell sizes in the LEF files")
    return masters


# DEF READING
# Sections are found by their keywords and counted against their declared
# sizes. A file without END DESIGN as its last line is taken as cut short.
Component = namedtuple("Component", "master x y orient status")


def read_text(path):
    if not Path(path).is_file():
        raise Failure(f"missing DEF {path}")
    text = Path(path).read_text()
    if not text.rstrip().endswith("\nEND DESIGN"):
        raise Failure(f"{path} is cut short: its last line is not END DESIGN")
    return text


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, flags=re.M)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise Failure(f"{path} has no END {name}")
    return int(start.group(1)), text[start.end():end + 1]


def units_of(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    if not units:
        raise Failure(f"{path} has no UNITS")
    return int(units.group(1))


def read_components(text, path):
    found = section(text, "COMPONENTS", path)
    if found is None:
        raise Failure(f"{path} has no COMPONENTS section")
    declared, body = found
    components = {}
    statement = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)$", flags=re.S)
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for entry in body.split(";"):
        if not entry.strip():
            continue
        parsed = statement.match(entry)
        if not parsed:
            raise Failure(f"unparsed component in {path}: {entry.strip()[:80]}")
        name, master, rest = parsed.groups()
        placed = place.search(rest)
        if placed:
            status, x, y, orient = placed.groups()
            if orient not in ORIENTS:
                raise Failure(f"unknown orientation {orient} of {plain(name)} in {path}")
            components[name] = Component(master, int(x), int(y), orient, status)
        elif re.search(r"\+\s*UNPLACED\b", rest) or "+" not in rest:
            components[name] = Component(master, None, None, None, "UNPLACED")
        else:
            raise Failure(f"unparsed component in {path}: {entry.strip()[:80]}")
    if len(components) != declared:
        raise Failure(f"COMPONENTS of {path} declares {declared} components and holds {len(components)}")
    return components


def read_regions(text, path):
    # Rectangles of every region, in DEF units
    found = section(text, "REGIONS", path)
    if found is None:
        return {}
    declared, body = found
    regions = {}
    for entry in body.split(";"):
        if not entry.strip():
            continue
        parsed = re.match(r"\s*-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)(\+.*)?$", entry, flags=re.S)
        if not parsed:
            raise Failure(f"unparsed region in {path}: {entry.strip()[:80]}")
        points = [int(value) for value in re.findall(r"-?\d+", parsed.group(2))]
        if len(points) % 4:
            raise Failure(f"region {parsed.group(1)} of {path} has an odd number of corners")
        regions[parsed.group(1)] = [(min(points[i], points[i + 2]), min(points[i + 1], points[i + 3]),
                                     max(points[i], points[i + 2]), max(points[i + 1], points[i + 3]))
                                    for i in range(0, len(points), 4)]
    if len(regions) != declared:
        raise Failure(f"REGIONS of {path} declares {declared} regions and holds {len(regions)}")
    return regions


def box(component, masters, units):
    if component.master not in masters or not masters[component.master]["size"]:
        raise Failure(f"no LEF size for {component.master}")
    width, height = masters[component.master]["size"]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + round(width * units), component.y + round(height * units))


def centre(rectangle, units):
    return ((rectangle[0] + rectangle[2]) / 2 / units, (rectangle[1] + rectangle[3]) / 2 / units)


class Bands:
    """Row bands of the triplicated copies (regions named tmr_<zone>_<letter>)."""

    def __init__(self, regions, units):
        self.step = 20 * units
        self.buckets = defaultdict(list)
        self.names = sorted(name for name in regions if BAND.match(name))
        for name in self.names:
            for rectangle in regions[name]:
                for bucket in range(rectangle[1] // self.step, rectangle[3] // self.step + 1):
                    self.buckets[bucket].append((name, rectangle))

    def locate(self, cell):
        # The band that holds the whole cell, "" for none, "!" and a band for a cell across its edge
        across = ""
        seen = set()
        for bucket in range(cell[1] // self.step, cell[3] // self.step + 1):
            for name, rectangle in self.buckets[bucket]:
                if id(rectangle) in seen:
                    continue
                seen.add(id(rectangle))
                if (rectangle[0] <= cell[0] and cell[2] <= rectangle[2]
                        and rectangle[1] <= cell[1] and cell[3] <= rectangle[3]):
                    return name
                if cell[0] < rectangle[2] and rectangle[0] < cell[2] and cell[1] < rectangle[3] and rectangle[1] < cell[3]:
                    across = "!" + name
        return across


def letter_of(band):
    found = BAND.match(band or "")
    return found.group(1) if found else None


def islands_of(components):
    # Spare cells by island and role; badly named spares are returned as faults
    islands = defaultdict(dict)
    faults = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        parsed = SPARE.match(name)
        if not parsed or parsed.group(3) not in ROLES:
            faults.append(f"{plain(name)} is not named spare_<island>_<role> with a known role")
            continue
        islands[parsed.group(1)][parsed.group(3)] = name
    return islands, faults


def island_band(island, cells, components, masters, units, bands):
    # Band that holds a whole island, and a fault when the island's name disagrees with where it lies
    places = sorted({bands.locate(box(components[name], masters, units)) for name in cells.values()})
    where = ", ".join(place[1:] + " partly" if place.startswith("!") else place or "no band" for place in places)
    band = places[0] if len(places) == 1 and not places[0].startswith("!") else None
    letter = island[4:]
    if letter and (band is None or letter_of(band) != letter):
        return band, f"island {island} lies in {where}, not in one band of copy {letter}"
    if not letter and places != [""]:
        return band, f"plain island {island} lies in {where}"
    return band, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=100.0, help="largest distance to an island, um (default 100)")
    parser.add_argument("--sequential", default=SEQUENTIAL,
                        help=f"masters that are registers, a regular expression (default {SEQUENTIAL})")
    parser.add_argument("--worst", type=int, default=20, help="registers listed by distance (default 20)")
    parser.add_argument("--report", help="report file, also printed")
    arguments = parser.parse_args()

    lines = []
    try:
        status = check(arguments, lines)
    except Failure as failure:
        lines.append(f"spare_coverage: FAIL: {failure}")
        status = 1
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def check(arguments, lines):
    masters = read_lef(arguments.lef)
    text = read_text(arguments.def_file)
    units = units_of(text, arguments.def_file)
    components = read_components(text, arguments.def_file)
    regions = read_regions(text, arguments.def_file)
    del text
    bands = Bands(regions, units)
    sequential = re.compile(arguments.sequential)
    for name, component in components.items():
        if component.status == "UNPLACED":
            raise Failure(f"component {plain(name)} is not placed")
        if component.master not in masters:
            raise Failure(f"no LEF view of {component.master} ({plain(name)})")

    # ISLANDS
    islands, faults = islands_of(components)
    complete = {}
    by_copy = defaultdict(dict)
    incomplete = 0
    plain_count = 0
    trio_count = Counter()
    for island in sorted(islands):
        cells = islands[island]
        missing = [role for role in ROLES if role not in cells]
        wrong = [f"{role} is {components[cells[role]].master}, not {ROLES[role].master}"
                 for role in cells if components[cells[role]].master != ROLES[role].master]
        band, fault = island_band(island, cells, components, masters, units, bands)
        if fault:
            faults.append(fault)
        if missing or wrong:
            incomplete += 1
            faults.append(f"island {island} is incomplete: " + ", ".join([f"no {role}" for role in missing] + wrong))
            continue
        points = [centre(box(components[name], masters, units), units) for name in cells.values()]
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        complete[island] = point
        letter = island[4:]
        if letter:
            trio_count[band or "no single band"] += 1
            if not fault:
                by_copy[letter][island] = point
        else:
            plain_count += 1

    # REGISTERS
    registers = []
    for name, component in components.items():
        if name.startswith("spare_") or not sequential.fullmatch(component.master):
            continue
        cell = box(component, masters, units)
        copy = COPY.search(name)
        if copy:
            band = bands.locate(cell)
            group = band if letter_of(band) == copy.group(1) else f"copy {copy.group(1)} outside its bands"
            candidates = by_copy[copy.group(1)]
        else:
            group = "untriplicated"
            candidates = complete
        x, y = centre(cell, units)
        distance, island = min(((abs(x - px) + abs(y - py), other) for other, (px, py) in candidates.items()),
                               default=(math.inf, None))
        registers.append((distance, plain(name), group, island, component.master))

    # COUNTS
    spare_cells = sum(len(cells) for cells in islands.values())
    lines.append(f"Spare coverage of {arguments.def_file}")
    lines.append(f"Limit {arguments.limit:.2f} um, Manhattan, register centre to island centre "
                 f"(the mean of its {len(ROLES)} cell centres)")
    lines.append("")
    lines.append(f"islands: {len(complete)} complete, {incomplete} incomplete")
    lines.append(f"complete plain islands: {plain_count}")
    for band in sorted(trio_count):
        lines.append(f"complete trio islands in {band}: {trio_count[band]}")
    lines.append(f"spare cells: {spare_cells}")
    masters_seen = Counter(master for *_, master in registers)
    lines.append(f"registers judged: {len(registers)} ("
                 + ", ".join(f"{master} {count}" for master, count in sorted(masters_seen.items())) + ")")
    groups = defaultdict(list)
    for register in registers:
        groups[register[2]].append(register)
    for group in sorted(groups):
        lines.append(f"  {group}: {len(groups[group])}")
    lines.append("")

    if not islands:
        faults.insert(0, f"no island in {arguments.def_file}: no component is named spare_<island>_<role>")
    judged = [register for register in registers if register[3]]
    if judged:
        report_distances(arguments, lines, registers, groups)

    # VERDICT
    beyond = [register for register in registers if register[3] and register[0] > arguments.limit]
    unserved = [register for register in registers if register[3] is None]
    worst = max(registers, default=None)
    if islands and unserved:
        faults.append(f"{len(unserved)} {'register has' if len(unserved) == 1 else 'registers have'} no complete island "
                      f"to be judged against, first {unserved[0][1]} ({unserved[0][2]})")
    if beyond:
        faults.append(f"{len(beyond)} {'register' if len(beyond) == 1 else 'registers'} beyond {arguments.limit:.2f} um, "
                      f"worst {describe(max(beyond))}")
    lines.append("")
    for fault in faults[:40]:
        lines.append(f"spare_coverage: FAIL: {fault}")
    if len(faults) > 40:
        lines.append(f"spare_coverage: ... {len(faults) - 40} more faults")
    if faults:
        lines.append(f"spare_coverage: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, worst register "
                     + (describe(worst) if worst and islands else "not judged"))
        return 1
    if not registers:
        raise Failure(f"no registers (masters {arguments.sequential}) in {arguments.def_file}")
    lines.append(f"spare_coverage: every register within {arguments.limit:.2f} um of an island, worst {describe(worst)}")
    return 0


def describe(register):
    distance, name, group, island, _ = register
    if island is None:
        return f"{name} ({group}) with no complete island"
    return f"{name} {distance:.2f} um from island {island} ({group})"


def report_distances(arguments, lines, registers, groups):
    # Percentiles, histogram, worst register per group and overall
    distances = sorted(register[0] for register in registers)
    picks = []
    for share in (0.5, 0.9, 0.99, 1.0):
        value = distances[max(0, math.ceil(share * len(distances)) - 1)]
        picks.append(f"{round(share * 100)}% {value:.2f}")
    lines.append("distance percentiles (um): " + ", ".join(picks))
    step = arguments.limit / 5
    lines.append(f"{'um':>16} {'registers':>10}")
    for index in range(5):
        low, high = index * step, (index + 1) * step
        count = sum(1 for value in distances if (low < value or index == 0) and value <= high)
        lines.append(f"{low:7.1f} - {high:6.1f} {count:>10}")
    lines.append(f"{'beyond ' + format(arguments.limit, '.1f'):>16} {sum(1 for value in distances if value > arguments.limit):>10}")
    lines.append("")

    lines.append(f"{'group':<32} {'registers':>9} {'worst um':>9}  register, nearest island")
    for group in sorted(groups) + ["all registers"]:
        members = registers if group == "all registers" else groups[group]
        distance, name, _, island, _ = max(members)
        lines.append(f"{group:<32} {len(members):>9} {distance:>9.2f}  {name}, {island or 'none'}")
    lines.append("")

    lines.append(f"Worst {min(arguments.worst, len(registers))} registers")
    lines.append(f"{'um':>9}  {'island':<7} {'group':<32} register")
    for distance, name, group, island, _ in sorted(registers, reverse=True)[:arguments.worst]:
        lines.append(f"{distance:>9.2f}  {island or 'none':<7} {group:<32} {name}")


if __name__ == "__main__":
    sys.exit(main())
