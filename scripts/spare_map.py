#!/usr/bin/env python3
"""Spare-cell map of the hand-off against the DEF: placement, copy bands, tie nets and open outputs."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from spare_coverage import (ORIENTS, ROLES, SPARE, TIE_HIGH, TIE_LOW, Bands, Failure, box, islands_of, letter_of,
                            plain, read_components, read_lef, read_regions, read_text, section, units_of)

HEADER = ["island", "instance", "cell", "x_um", "y_um", "orient", "band"]
# After a fix, each spare's status (free, used or tie) and the net that a used one drives
MARKED = HEADER + ["status", "serves"]
ISLAND = re.compile(r"i\d{3}[abc]?$")
TIE_NET = re.compile(r"spare_(i\d{3}[abc]?)_tie_((lo|hi)\d+)$")
COORDINATE = re.compile(r"-?\d+\.\d{3}$")
LOADS = 8                                # most pins on one tie net
TOLERANCE = 0.0005                       # um, map against DEF


def check_roles(masters):
    # The role table's pins against the kit's LEF
    for role, (master, low, high, outputs) in ROLES.items():
        if master not in masters:
            raise Failure(f"no LEF view of {master} ({role})")
        pins = masters[master]["pins"]
        expected = {pin: "INPUT" for pin in low + high} | {pin: "OUTPUT" for pin in outputs}
        if pins != expected:
            raise Failure(f"LEF pins of {master} are {pins}, the {role} role expects {expected}")


def spare_nets(text, path):
    # Only the net statements that name a spare are parsed, because the NETS
    # section holds the whole routing. Statements end at ';', which routing
    # never contains, so the count of ';' is the count of nets.
    found = section(text, "NETS", path)
    if found is None:
        raise Failure(f"{path} has no NETS section")
    declared, body = found
    if body.count(";") != declared:
        raise Failure(f"NETS of {path} declares {declared} nets and holds {body.count(';')}")
    start = re.compile(r"\s*-\s+(\S+)")
    connection = re.compile(r"\s*\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
    nets = {}
    position = 0
    while (hit := body.find("spare_", position)) >= 0:
        statement = body[body.rfind(";", 0, hit) + 1:body.find(";", hit)]
        position = body.find(";", hit) + 1
        named = start.match(statement)
        if not named:
            raise Failure(f"unparsed net in {path}: {statement.strip()[:80]}")
        pins = []
        cursor = named.end()
        while (pin := connection.match(statement, cursor)):
            pins.append(pin.groups())
            cursor = pin.end()
        if statement[cursor:].strip() and not statement[cursor:].lstrip().startswith("+"):
            raise Failure(f"unparsed net {plain(named.group(1))} in {path}: {statement[cursor:].strip()[:80]}")
        nets[named.group(1)] = pins
    return nets


def read_map(path):
    if not Path(path).is_file():
        raise Failure(f"missing map {path}")
    with open(path, newline="") as lines:
        rows = list(csv.reader(lines))
    if not rows or rows[0] not in (HEADER, MARKED):
        raise Failure(f"the first line of {path} must be exactly {','.join(HEADER)}, or that and status,serves")
    return rows[1:], rows[0] == MARKED


def check_map(rows, path, components, units, masters, bands, faults, marked=False):
    mapped = {}
    status = {}
    width = len(MARKED) if marked else len(HEADER)
    island_bands = defaultdict(set)
    island_roles = defaultdict(set)
    for number, row in enumerate(rows, start=2):
        where = f"{path}:{number}"
        if len(row) != width:
            faults.append(f"{where} has {len(row)} fields, not {width}")
            continue
        island, instance, cell, x, y, orient, band = row[:7]
        if marked:
            if row[7] not in ("free", "used", "tie") or (row[7] == "used") != bool(row[8]):
                faults.append(f"{where}: status {row[7]!r} with serves {row[8]!r} cannot be read")
            status[instance] = (row[7], row[8])
        parsed = SPARE.match(instance)
        if not ISLAND.match(island) or not parsed or parsed.group(1) != island or parsed.group(3) not in ROLES:
            faults.append(f"{where}: {instance} is not spare_{island}_<role> with a known role")
            continue
        role = parsed.group(3)
        if instance in mapped:
            faults.append(f"{where}: {instance} is mapped twice")
            continue
        mapped[instance] = (island, band)
        island_bands[island].add(band)
        island_roles[island].add(role)
        if cell != ROLES[role].master:
            faults.append(f"{where}: {instance} is a {cell} in the map, its role needs {ROLES[role].master}")
        if not COORDINATE.match(x) or not COORDINATE.match(y):
            faults.append(f"{where}: location ({x}, {y}) is not in um with 3 decimals")
            continue
        if orient not in ORIENTS:
            faults.append(f"{where}: {orient} is not a DEF orientation")

        # Against the DEF
        component = components.get(instance)
        if component is None:
            faults.append(f"{instance} of the map is not in the DEF")
            continue
        if component.master != cell:
            faults.append(f"{instance} is a {component.master} in the DEF and a {cell} in the map")
        if component.status not in ("PLACED", "FIXED"):
            faults.append(f"{instance} is {component.status} in the DEF, not PLACED or FIXED")
            continue
        placed = (component.x / units, component.y / units)
        if abs(placed[0] - float(x)) > TOLERANCE + 1e-9 or abs(placed[1] - float(y)) > TOLERANCE + 1e-9:
            faults.append(f"{instance} is at ({placed[0]:.3f}, {placed[1]:.3f}) in the DEF and at ({x}, {y}) in the map")
        if component.orient != orient:
            faults.append(f"{instance} is {component.orient} in the DEF and {orient} in the map")

        # Copy band
        place = bands.locate(box(component, masters, units))
        letter = island[4:]
        lies = place.lstrip("!") + (" partly" if place.startswith("!") else "") if place else "no band"
        if band == "-":
            if letter:
                faults.append(f"{where}: {instance} of trio island {island} has no band")
            elif place:
                faults.append(f"{instance} of plain island {island} lies in {lies}")
        elif band not in bands.names:
            faults.append(f"{where}: band {band} is not a copy band of the DEF's regions")
        elif letter_of(band) != letter:
            faults.append(f"{where}: band {band} does not belong to island {island}")
        elif place != band:
            faults.append(f"{instance} lies in {lies}, the map gives {band}")

    for name in components:
        if name.startswith("spare_") and name not in mapped:
            faults.append(f"{plain(name)} is in the DEF but not in the map")
    for island in sorted(island_roles):
        if len(island_bands[island]) > 1:
            faults.append(f"island {island} has rows in {' and '.join(sorted(island_bands[island]))}")
        missing = [role for role in ROLES if role not in island_roles[island]]
        if missing:
            faults.append(f"island {island} of the map lacks {', '.join(missing)}")
    return mapped, status


def check_used(name, role, pin_net, nets, island, serves, faults, counts):
    # A used spare: every input connected, any that stays tied on its own
    # island's tie net, and its output on the net that the map names
    low, high, outputs = ROLES[role].low, ROLES[role].high, ROLES[role].outputs
    for pin in low + high:
        net = pin_net[name].get(pin)
        tie = TIE_NET.match(net or "")
        if net is None:
            faults.append(f"{name} {pin} is not connected")
        elif net.startswith("spare_") and (not tie or tie.group(1) != island):
            faults.append(f"{name} {pin} is on net {plain(net)}, not on a tie net of island {island}")
        elif tie:
            counts["inputs of used spares left tied"] += 1
        else:
            counts["inputs of used spares in use"] += 1
    driven = [plain(pin_net[name][pin]) for pin in outputs if pin in pin_net[name]]
    if serves not in driven:
        faults.append(f"{name} is used for {serves} in the map, its output drives {' '.join(driven) or 'nothing'}")
    elif len(nets[pin_net[name][outputs[driven.index(serves)]]]) < 2:
        faults.append(f"{name} drives {serves}, which has no load")
    counts["used spares"] += 1


def check_ties(islands, nets, faults, counts, status=None):
    # Every spare input on a tie net of its own island, outputs open, except for
    # spares that the map gives as used
    pin_net = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pin_net[instance][pin] = net
    for island in sorted(islands):
        for role, name in sorted(islands[island].items()):
            low, high, outputs = ROLES[role].low, ROLES[role].high, ROLES[role].outputs
            if status and status.get(plain(name), ("free",))[0] == "used":
                check_used(name, role, pin_net, nets, island, status[plain(name)][1], faults, counts)
                continue
            for pin, level in [(pin, "lo") for pin in low] + [(pin, "hi") for pin in high]:
                wanted = "low" if level == "lo" else "high"
                net = pin_net[name].get(pin)
                tie = TIE_NET.match(net or "")
                if net is None:
                    faults.append(f"{name} {pin} is not connected, it must be tied {wanted}")
                elif not tie or tie.group(1) != island:
                    faults.append(f"{name} {pin} is on net {plain(net)}, not on a tie net of island {island}")
                elif tie.group(3) != level:
                    faults.append(f"{name} {pin} is tied {'high' if level == 'lo' else 'low'}, it must be tied {wanted}")
                else:
                    counts[f"pins tied {wanted}"] += 1
            for pin in outputs:
                net = pin_net[name].get(pin)
                if ROLES[role].master in (TIE_LOW, TIE_HIGH):
                    if net is None:
                        counts["tie cells without loads"] += 1
                    elif net != f"spare_{island}_tie_{role}":
                        faults.append(f"{name} {pin} drives {plain(net)}, not spare_{island}_tie_{role}")
                elif net is None or len(nets[net]) == 1:
                    counts["open outputs"] += 1
                else:
                    faults.append(f"{name} {pin} drives {plain(net)} with {len(nets[net]) - 1} other {'pin' if len(nets[net]) == 2 else 'pins'}, "
                                  f"a spare output must be open")
            for pin, net in sorted(pin_net[name].items()):
                if pin not in low + high + outputs:
                    faults.append(f"{name} {pin} is on net {plain(net)}, {ROLES[role].master} has no such signal pin")

    for net in sorted(nets):
        tie = TIE_NET.match(net)
        if not tie:
            continue
        island, kind = tie.group(1), tie.group(2)
        counts["tie nets, " + ("low" if tie.group(3) == "lo" else "high")] += 1
        output = "L_LO" if tie.group(3) == "lo" else "L_HI"
        drivers = [(instance, pin) for instance, pin in nets[net] if pin in ("L_LO", "L_HI")]
        loads = [(instance, pin) for instance, pin in nets[net] if (instance, pin) not in drivers]
        if drivers != [(f"spare_{island}_{kind}", output)]:
            faults.append(f"tie net {net} is driven by {' '.join(map(' '.join, drivers)) or 'nothing'}, "
                          f"not by spare_{island}_{kind} {output}")
        if len(loads) > LOADS:
            faults.append(f"tie net {net} has {len(loads)} loads, more than {LOADS}")
        for instance, pin in loads:
            parsed = SPARE.match(instance)
            if not parsed or parsed.group(1) != island:
                faults.append(f"tie net {net} reaches {plain(instance)} {pin}, outside island {island}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="spare-cell map, CSV")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    check_roles(masters)
    rows, marked = read_map(arguments.map)
    text = read_text(arguments.def_file)
    units = units_of(text, arguments.def_file)
    components = read_components(text, arguments.def_file)
    bands = Bands(read_regions(text, arguments.def_file), units)
    nets = spare_nets(text, arguments.def_file)
    del text
    for name, component in components.items():
        if name.startswith("spare_") and component.master not in masters:
            raise Failure(f"no LEF view of {component.master} ({name})")

    islands, faults = islands_of(components)
    mapped, status = check_map(rows, arguments.map, components, units, masters, bands, faults, marked)
    counts = Counter()
    check_ties(islands, nets, faults, counts, status if marked else None)

    # COUNTS
    print(f"Spare-cell map {arguments.map} against {arguments.def_file}")
    placed = dict(mapped.values())
    print(f"map rows: {len(rows)}, islands: {len(placed)}")
    for band, count in sorted(Counter(placed.values()).items()):
        print(f"  {'plain islands' if band == '-' else 'trio islands in ' + band}: {count}")
    print(f"spare cells in the DEF: {sum(len(cells) for cells in islands.values())} in {len(islands)} islands")
    by_master = Counter(components[name].master for cells in islands.values() for name in cells.values())
    for master, count in sorted(by_master.items()):
        print(f"  {master}: {count}")
    for key in ("tie nets, low", "tie nets, high", "pins tied low", "pins tied high", "open outputs",
                "tie cells without loads") + (("used spares", "inputs of used spares in use",
                                               "inputs of used spares left tied") if marked else ()):
        print(f"{key}: {counts[key]}")

    if not islands and not rows:
        faults.append(f"no spare cells in {arguments.def_file} and none in the map")
    print("")
    for fault in faults[:30]:
        print(f"spare_map: FAIL: {fault}")
    if len(faults) > 30:
        print(f"spare_map: ... {len(faults) - 30} more faults")
    if faults:
        print(f"spare_map: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, first: {faults[0]}")
        return 1
    if marked:
        print("spare_map: the map matches the DEF, every free spare tied within its island with its output open, "
              "and every used spare drives the net that the map gives")
    else:
        print("spare_map: the map matches the DEF, every spare input tied within its island and every output open")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"spare_map: FAIL: {failure}")
        sys.exit(1)
