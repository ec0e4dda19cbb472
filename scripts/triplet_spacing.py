#!/usr/bin/env python3
"""Smallest edge-to-edge distance between the copies of each triplet in a placed or routed DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

COPY = re.compile(r"^(.*_tmr_)([abc])$")
SINGLE_STAGE = re.compile(r"sg13g2_(buf|inv|dlygate)")


class Failure(Exception):
    pass


def plain(name):
    # DEF and Verilog escapes dropped, so that both spell a name alike
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, flags=re.S | re.M)
    return found.group(1) if found else None


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    components = section(text, "COMPONENTS")
    if not units or components is None:
        raise Failure(f"{path} has no UNITS or no COMPONENTS section")
    units = float(units.group(1))

    boxes = {}
    for statement in components.split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, flags=re.S)
        if not found:
            raise Failure(f"unparsed component in {path}: {statement.strip()[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            raise Failure(f"component {name} is not placed")
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        boxes[plain(name)] = (master, (x, y, x + width, y + height))

    groups = {}
    groups_text = section(text, "GROUPS")
    for statement in (groups_text or "").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"unparsed group in {path}: {statement.strip()[:80]}")
        members = []
        for word in words[2:]:
            if word.startswith("+"):
                break
            members.append(plain(word))
        groups[words[1]] = members
    return boxes, groups


def read_copies(path):
    # Copy instances in the synthesized netlist's top module, by triplet, with the
    # cells of each copy module
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for found in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, flags=re.S | re.M):
        instances = []
        for statement in found.group(2).split(";"):
            cell = re.match(r"\s*(\S+)\s+(\\\S+\s|\w+)\s*\(", statement)
            if cell and cell.group(1) not in ("input", "output", "inout", "wire", "assign"):
                instances.append((cell.group(1), plain(cell.group(2))))
        modules[found.group(1)] = instances

    def cells(module, prefix):
        found = []
        for master, name in modules[module]:
            if master in modules:
                found.extend(cells(master, f"{prefix}{name}/"))
            else:
                found.append(prefix + name)
        return found

    tops = [name for name in modules if not any(name == master for instances in modules.values()
                                                for master, _ in instances)]
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top modules")
    triplets = defaultdict(dict)
    copy_cells = {}
    for master, name in modules[tops[0]]:
        copy = COPY.match(name)
        if copy and master in modules:
            triplets[copy.group(1)][copy.group(2)] = name
            copy_cells[copy.group(1), copy.group(2)] = set(cells(master, name + "/"))
    if not triplets:
        raise Failure(f"no triplication copies (NAME_tmr_a, _b, _c) in {path}")
    for stem, copies in triplets.items():
        if sorted(copies) != ["a", "b", "c"]:
            raise Failure(f"triplet {stem} has copies {sorted(copies)} in {path}")
    return triplets, copy_cells


def read_connections(path):
    # Driver of each net and the input net of each buffer or inverter, from a flat netlist
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    drivers = {}
    inputs = {}
    loads = defaultdict(list)
    for found in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\(((?:[^;])*)\)\s*;", text, flags=re.M):
        master, name, connections = found.groups()
        name = plain(name)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if not net or net.startswith("{"):
                continue
            net = plain(net)
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                drivers[net] = name
            else:
                loads[net].append(name)
                if SINGLE_STAGE.match(master) and pin == "A":
                    inputs[name] = net
    if not drivers:
        raise Failure(f"no cells in {path}")
    return drivers, inputs, loads


def gaps(first, second):
    # Edge-to-edge distances between every box of one set and every box of another
    a = np.array(first)
    b = np.array(second)
    best = (np.inf, 0, 0)
    for start in range(0, len(a), 512):
        part = a[start:start + 512, None, :]
        dx = np.maximum(np.maximum(part[..., 0] - b[None, :, 2], b[None, :, 0] - part[..., 2]), 0.0)
        dy = np.maximum(np.maximum(part[..., 1] - b[None, :, 3], b[None, :, 1] - part[..., 3]), 0.0)
        distance = np.hypot(dx, dy)
        index = np.unravel_index(np.argmin(distance), distance.shape)
        if distance[index] < best[0]:
            best = (float(distance[index]), start + int(index[0]), int(index[1]))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the copy instances")
    parser.add_argument("--final", help="flat netlist of the same layout, for the drivers of added buffers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min", type=float, default=10.0, help="least distance between copies, um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.netlist, *arguments.lef] + ([arguments.final] if arguments.final else []):
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    boxes, groups = read_def(arguments.def_file, lef_sizes(arguments.lef))
    triplets, copy_cells = read_copies(arguments.netlist)
    lines = []

    # MEMBERS FROM SYNTHESIS
    # A cell of a copy instance keeps its name through the layout. Cells that the
    # layout adds are named after the instance that drives them, wherever their
    # loads lie, so a copy's name alone does not make a member.
    copy_of = {}
    named = {}
    prefixes = {}
    for stem, copies in triplets.items():
        for letter, instance in copies.items():
            prefixes[instance + "/"] = (stem, letter)
    for name in boxes:
        if "/" in name:
            head = name[:name.index("/") + 1]
            if head in prefixes:
                named[name] = prefixes[head]
                if name in copy_cells[prefixes[head]]:
                    copy_of[name] = prefixes[head]
    members = defaultdict(list)
    for name, key in copy_of.items():
        members[key].append(name)
    for stem, copies in triplets.items():
        for letter, instance in copies.items():
            if not members[stem, letter]:
                raise Failure(f"no cells of {instance} in {arguments.def_file}")
    synthesized = len(copy_of)

    # MEMBERS BY GROUP
    # Cells that the flow put in a copy's group belong to the copy whose name they
    # carry, or else to the copy that drives them.
    drivers, inputs, loads = read_connections(arguments.final) if arguments.final else ({}, {}, {})
    group_letter = {}
    for group, names in groups.items():
        for name in names:
            if name not in boxes:
                raise Failure(f"group {group} names {name}, which is not a component")
        letters = {copy_of[name][1] for name in names if name in copy_of}
        if len(letters) > 1:
            raise Failure(f"group {group} holds cells of copies {sorted(letters)}")
        if letters:
            group_letter[group] = letters.pop()
    added = 0
    unresolved = []
    for group, names in sorted(groups.items()):
        if group not in group_letter:
            continue
        letter = group_letter[group]
        stems = {copy_of[name][0] for name in names if name in copy_of}
        for name in names:
            if name in copy_of:
                continue
            owner = named.get(name)
            cell = name
            seen = set()
            while owner is None and cell in inputs and cell not in seen:
                seen.add(cell)
                driver = drivers.get(inputs[cell])
                owner = copy_of.get(driver)
                cell = driver
            if owner and owner[1] == letter:
                members[owner].append(name)
                copy_of[name] = owner
                added += 1
            else:
                # Without a driver in a copy the cell is counted in every triplet
                # of its group, which can only lower the distances.
                for stem in stems:
                    members[stem, letter].append(name)
                unresolved.append((group, name))
    grouped = {name for names in groups.values() for name in names}
    unassigned = defaultdict(list)
    for name, key in named.items():
        if name not in copy_of and name not in grouped:
            unassigned[key].append(name)

    # SPACING
    lines.append(f"Copy spacing from {arguments.def_file}, least allowed {arguments.min:.2f} um")
    lines.append(f"Members are the {synthesized} synthesized cells of the copy instances (voter, next-state logic")
    lines.append(f"and flip-flops, so each flip-flop's fan-in up to the voters) and {added} cells that the flow")
    lines.append("assigned to a copy's group.")
    lines.append("")
    lines.append(f"{'triplet':<28} {'cells a/b/c':>18} {'pair':>5} {'um':>8}  closest cells")
    overall = (np.inf, None)
    faults = 0
    summary = []
    for stem in sorted(triplets):
        counts = "/".join(str(len(members[stem, letter])) for letter in "abc")
        worst = np.inf
        for first, second in (("a", "b"), ("a", "c"), ("b", "c")):
            one = members[stem, first]
            other = members[stem, second]
            gap, i, j = gaps([boxes[name][1] for name in one], [boxes[name][1] for name in other])
            verdict = "" if gap >= arguments.min else "  TOO CLOSE"
            lines.append(f"{stem + '*':<28} {counts:>18} {first + '-' + second:>5} {gap:8.2f}  {one[i]}, {other[j]}{verdict}")
            if gap < arguments.min:
                faults += 1
            worst = min(worst, gap)
            if gap < overall[0]:
                overall = (gap, f"{stem}* {first}-{second}")
        summary.append(f"{stem + '*':<28} {worst:8.2f}")
    lines.append("")
    lines.append("Smallest distance per triplet (um)")
    lines.extend(summary)
    lines.append(f"{'overall':<28} {overall[0]:8.2f}  ({overall[1]})")

    # CELLS NOT ASSIGNED
    # Cells named after a copy that the flow left out of its group, and cells that
    # a copy drives in no group (repeaters on the wires from one copy's flip-flops
    # to the other copies' voters), are listed apart and not judged.
    lines.append("")
    lines.append(f"Group cells without a driver in a copy, counted in every triplet of their group: {len(unresolved)}"
                 + (f" ({', '.join(name for _, name in unresolved[:3])})" if unresolved else ""))
    if arguments.final:
        for cell, net in inputs.items():
            if cell in copy_of or cell in grouped or cell in named or cell not in boxes:
                continue
            driver = drivers.get(net)
            seen = set()
            while driver in inputs and driver not in copy_of and driver not in seen:
                seen.add(driver)
                driver = drivers.get(inputs[driver])
            if driver in copy_of:
                unassigned[copy_of[driver]].append(cell)
    output_of = {cell: net for net, cell in drivers.items()}

    def feeds_own_copy(cell, key):
        # Whether a cell reaches a member of its own copy through buffers, so that
        # it lies in that copy's fan-in
        frontier = [cell]
        seen = set()
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for load in loads.get(output_of.get(cell), ()):
                if copy_of.get(load) == key:
                    return True
                if load in inputs and load not in copy_of:
                    frontier.append(load)
        return False

    lines.append("Cells not assigned to a copy (named after it but in no group"
                 + (", or driven by it in no group)" if arguments.final else ")") + ", not judged:")
    lines.append(f"{'copy':<28} {'cells':>6} {'in fan-in':>9} {'um':>8}  nearest to another copy")
    close = 0
    for stem in sorted(triplets):
        for letter in "abc":
            cells = unassigned[stem, letter]
            if not cells:
                continue
            others = [boxes[name][1] for other in "abc" if other != letter for name in members[stem, other]]
            inside = [cell for cell in cells if feeds_own_copy(cell, (stem, letter))]
            gap, i, _ = gaps([boxes[name][1] for name in cells], others)
            lines.append(f"{stem + letter:<28} {len(cells):>6} {len(inside):>9} {gap:8.2f}  {cells[i]}")
            for cell in inside:
                if gaps([boxes[cell][1]], others)[0] < arguments.min:
                    close += 1
    if arguments.final:
        lines.append(f"Unassigned cells in a copy's fan-in closer than {arguments.min:.2f} um to another copy: {close}")
    lines.append("")
    if faults:
        lines.append(f"triplet_spacing: FAIL, {faults} pairs of copies closer than {arguments.min:.2f} um")
    else:
        lines.append(f"triplet_spacing: every pair of copies at least {arguments.min:.2f} um apart "
                     f"(smallest {overall[0]:.2f} um)")

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"triplet_spacing: {failure}")
        sys.exit(1)
