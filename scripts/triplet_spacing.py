#!/usr/bin/env python3
"""Smallest edge-to-edge distance between the copies of each triplet in a routed design."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

COPY = re.compile(r"^(.*_tmr_)([abc])$")
SINGLE_STAGE = re.compile(r"sg13g2_(buf|inv|dlygate)")
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*|slgcp\w*)$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp\w*$")
GATE_ENABLE = "GATE"                   # functional enable of a clock gate; SCE is its test enable
NOT_TRACED = {"SCD", "SCE", "GATE"}    # scan path and scan enable: idle in operation
# The scan enable's tree is idle in operation wherever it leads: a fix that ORs
# scan_en into a copy's logic, so that the logic is constant while shifting,
# does not make the shared tree part of that copy.
SHIFT_CONTROL = "scan_en"


class Failure(Exception):
    pass


def plain(name):
    # DEF and Verilog escapes dropped, so that both spell a name alike
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


def read_lef(paths):
    # Size, class and pin directions of every macro
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                masters[macro] = {"size": None, "block": False, "outputs": set(), "clocks": set()}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = len(words) >= 2 and words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and len(words) >= 2 and words[1] == "OUTPUT":
                masters[macro]["outputs"].add(pin)
            elif pin and words[0] == "USE" and len(words) >= 2 and words[1] == "CLOCK":
                masters[macro]["clocks"].add(pin)
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                macro = None
    if not any(master["size"] for master in masters.values()):
        raise Failure("no cell sizes in the LEF files")
    return masters


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, flags=re.S | re.M)
    return found.group(1) if found else None


def read_def(path, masters):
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
        if master not in masters or not masters[master]["size"]:
            raise Failure(f"no LEF size for {master}")
        width, height = masters[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        boxes[plain(name)] = (x, y, x + width, y + height)
    return boxes


def read_copies(path):
    # Copy instances in the synthesized netlist's top module, by triplet, with the
    # cells of each copy module, and every synthesized cell by its flat name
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
    copy_of = {}
    for master, name in modules[tops[0]]:
        copy = COPY.match(name)
        if copy and master in modules:
            triplets[copy.group(1)][copy.group(2)] = name
            for cell in cells(master, name + "/"):
                copy_of[cell] = (copy.group(1), copy.group(2))
    if not triplets:
        raise Failure(f"no triplication copies (NAME_tmr_a, _b, _c) in {path}")
    for stem, copies in triplets.items():
        if sorted(copies) != ["a", "b", "c"]:
            raise Failure(f"triplet {stem} has copies {sorted(copies)} in {path}")
    return triplets, copy_of, set(cells(tops[0], ""))


class Netlist:
    # Cells, pins and nets of a flat netlist
    def __init__(self, path, masters):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.master = {}
        self.inputs = defaultdict(list)     # cell -> [(pin, net)]
        self.outputs = defaultdict(list)    # cell -> [net]
        self.driver = {}
        self.loads = defaultdict(list)      # net -> [(cell, pin)]
        body = re.search(r"^module\s.*?;(.*?)^endmodule", text, flags=re.S | re.M)
        if not body:
            raise Failure(f"no module in {path}")
        for statement in body.group(1).split(";"):
            found = re.match(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
                if statement.strip() and not re.match(r"\s*(input|output|inout|wire|assign|supply[01])\b", statement):
                    raise Failure(f"unparsed statement in {path}: {statement.strip()[:80]}")
                if statement.strip().startswith("assign"):
                    raise Failure(f"assign statements are not read: {statement.strip()[:80]}")
                continue
            master, name, connections = found.groups()
            if master not in masters:
                raise Failure(f"no LEF view of {master} ({plain(name)})")
            name = plain(name)
            self.master[name] = master
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if not net or net.startswith("{"):
                    continue
                net = plain(net)
                if pin in masters[master]["outputs"]:
                    self.driver[net] = name
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        if not self.master:
            raise Failure(f"no cells in {path}")
        self.masters = masters
        # Nets of the scan enable's buffer tree
        self.shift_control = set()
        pending = [SHIFT_CONTROL]
        while pending:
            net = pending.pop()
            if net in self.shift_control:
                continue
            self.shift_control.add(net)
            for cell, pin in self.loads.get(net, ()):
                if SINGLE_STAGE.match(self.master[cell]):
                    pending.extend(self.outputs[cell])

    def sequential(self, cell):
        master = self.master[cell]
        return bool(SEQUENTIAL.match(master)) or self.masters[master]["block"]

    def clock_gate(self, cell):
        return bool(CLOCK_GATE.match(self.master[cell]))

    def clock_source(self, cell):
        # The first cell on a register's clock that is not a buffer or inverter,
        # and the buffers and inverters passed on the way
        clocks = self.masters[self.master[cell]]["clocks"] | {"CLK"}
        net = next((net for pin, net in self.inputs[cell] if pin in clocks), None)
        passed = []
        while net is not None and len(passed) < 64:
            driver = self.driver.get(net)
            if driver is None or not SINGLE_STAGE.match(self.master[driver]):
                return driver, passed
            passed.append(driver)
            net = next((net for _, net in self.inputs[driver]), None)
        return None, passed

    def traced(self, cell):
        # Input nets that carry data into a cell: clocks and scan pins left out
        clocks = self.masters[self.master[cell]]["clocks"]
        return [net for pin, net in self.inputs[cell] if pin not in clocks and pin not in NOT_TRACED
                and not (self.sequential(cell) and pin == "CLK") and net not in self.shift_control]


def gaps(first, second):
    # Edge-to-edge distances between every box of one set and every box of another
    a = np.array(first)
    b = np.array(second)
    best = (np.inf, 0, 0)
    if not len(a) or not len(b):
        return best
    for start in range(0, len(a), 512):
        part = a[start:start + 512, None, :]
        dx = np.maximum(np.maximum(part[..., 0] - b[None, :, 2], b[None, :, 0] - part[..., 2]), 0.0)
        dy = np.maximum(np.maximum(part[..., 1] - b[None, :, 3], b[None, :, 1] - part[..., 3]), 0.0)
        distance = np.hypot(dx, dy)
        index = np.unravel_index(np.argmin(distance), distance.shape)
        if distance[index] < best[0]:
            best = (float(distance[index]), start + int(index[0]), int(index[1]))
    return best


def nearest(boxes, others):
    # Distance from each box to the nearest of the others
    a = np.array(boxes)
    b = np.array(others)
    result = np.full(len(a), np.inf)
    if not len(a) or not len(b):
        return result
    for start in range(0, len(a), 512):
        part = a[start:start + 512, None, :]
        dx = np.maximum(np.maximum(part[..., 0] - b[None, :, 2], b[None, :, 0] - part[..., 2]), 0.0)
        dy = np.maximum(np.maximum(part[..., 1] - b[None, :, 3], b[None, :, 1] - part[..., 3]), 0.0)
        result[start:start + 512] = np.hypot(dx, dy).min(axis=1)
    return result


def cones(netlist, copy_of, synthesized):
    # Each copy's cone runs back from the data and reset pins of its flip-flops
    # through combinational cells and stops at flip-flops, macros, ports and the
    # synthesized cells outside the copy, which are the copy's input ports.
    # Cells added by the layout carry no copy of their own and are crossed.
    reached = defaultdict(set)

    def trace(key, nets):
        pending = list(nets)
        seen = reached[key]
        added = set()
        while pending:
            driver = netlist.driver.get(pending.pop())
            if driver is None or driver in seen or netlist.sequential(driver):
                continue
            if driver in synthesized and copy_of.get(driver) != key:
                continue
            seen.add(driver)
            added.add(driver)
            pending.extend(netlist.traced(driver))
        return added

    copy_sequential = [cell for cell in netlist.master if copy_of.get(cell) and netlist.sequential(cell)]
    for cell in copy_sequential:
        trace(copy_of[cell], netlist.traced(cell))

    # CLOCK GATES OF THE COPIES
    # A gate inside a copy is the copy's own: the logic of its enable and the
    # buffers of its gated clock are in the copy's cone. A clock from outside the
    # copy (the core tree or a unit gate) is common to the copies, as an input is,
    # and is not traced.
    gates = defaultdict(lambda: {"gates": set(), "enable": set(), "clock": set()})
    faults = []
    for cell in copy_sequential:
        key = copy_of[cell]
        if netlist.clock_gate(cell):
            gates[key]["gates"].add(cell)
            gates[key]["enable"] |= trace(key, [net for pin, net in netlist.inputs[cell] if pin == GATE_ENABLE])
    for cell in copy_sequential:
        key = copy_of[cell]
        source, passed = netlist.clock_source(cell)
        if source is None or not netlist.clock_gate(source) or not copy_of.get(source):
            continue
        if copy_of[source] == key:
            passed = [buffer for buffer in passed if buffer not in synthesized or copy_of.get(buffer) == key]
            reached[key].update(passed)
            gates[key]["clock"].update(passed)
        elif copy_of[source][0] == key[0]:
            faults.append((source, f"carries the gated clock of {key[0]}{copy_of[source][1]} into {key[0]}{key[1]}"))

    # Where an added cell takes its signals from: the first flip-flops, ports and
    # synthesized cells behind it, looking through added cells and through the
    # copies' own buffers and inverters
    def origins(cell):
        found = set()
        pending = list(netlist.traced(cell))
        seen = {cell}
        while pending:
            driver = netlist.driver.get(pending.pop())
            if driver is None:
                found.add(None)
            elif netlist.sequential(driver) or (driver in synthesized and not (driver in copy_of and single_stage(driver))):
                found.add(driver)
            elif driver not in seen:
                seen.add(driver)
                pending.extend(netlist.traced(driver))
        return found

    def single_stage(cell):
        return bool(SINGLE_STAGE.match(netlist.master[cell]))

    # An added cell belongs to the copy whose logic it carries, also where it
    # drives logic outside the copy. One that carries a flip-flop's output belongs
    # to that flip-flop's copy wherever the voters are. One on an input belongs
    # to the copy it feeds, and when it feeds several it is common to them, as its
    # untriplicated source is. A cell that carries one copy's logic into another
    # copy, or the logic of two copies, is a fault.
    owner = defaultdict(set)
    for key, cells in reached.items():
        for cell in cells:
            owner[cell].add(key)
    members = defaultdict(set)
    common = set()
    for cell, keys in owner.items():
        if cell in synthesized:
            members[copy_of[cell]].add(cell)
            continue
        sources = origins(cell)
        for stem in sorted({stem for stem, _ in keys}):
            here = {key for key in keys if key[0] == stem}
            logic, flops = set(), set()
            for source in sources:
                key = copy_of.get(source)
                if key and key[0] == stem:
                    (flops if netlist.sequential(source) else logic).add(key)
            names = lambda found: " and ".join(stem + letter for _, letter in sorted(found))
            if len(logic) > 1:
                faults.append((cell, f"carries the logic of {names(logic)}"))
            elif logic:
                if here - logic:
                    faults.append((cell, f"carries the logic of {names(logic)} into {names(here - logic)}"))
                members[next(iter(logic))].add(cell)
            elif len(flops) == 1:
                members[next(iter(flops))].add(cell)
            elif len(here) == 1:
                members[next(iter(here))].add(cell)
            elif flops:
                faults.append((cell, f"joins the flip-flops of {names(flops)} ahead of {names(here)}"))
            else:
                common.add(cell)
    for cell in copy_sequential:
        members[copy_of[cell]].add(cell)
    return members, faults, common, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the copy instances")
    parser.add_argument("--final", required=True, help="flat netlist of the same layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min", type=float, default=10.0, help="least distance between copies, um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.netlist, arguments.final, *arguments.lef]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    masters = read_lef(arguments.lef)
    boxes = read_def(arguments.def_file, masters)
    triplets, copy_of, synthesized = read_copies(arguments.netlist)
    netlist = Netlist(arguments.final, masters)
    for cell in netlist.master:
        if cell not in boxes:
            raise Failure(f"{cell} of {arguments.final} is not in {arguments.def_file}")
    members, joined, common, gates = cones(netlist, copy_of, synthesized)
    for stem, copies in triplets.items():
        for letter, instance in copies.items():
            if not members[stem, letter]:
                raise Failure(f"no cells of {instance} in {arguments.final}")
    lines = []

    # SPACING
    added = sum(1 for cells in members.values() for cell in cells if cell not in synthesized)
    total = sum(len(cells) for cells in members.values())
    lines.append(f"Copy spacing from {arguments.def_file}, least allowed {arguments.min:.2f} um")
    lines.append(f"Members are the {total} cells in the cones of the copies' flip-flops up to the voters and the")
    lines.append(f"copies' input ports, {added} of them added by the layout (buffers, repair and hold cells).")
    lines.append("")
    lines.append(f"{'triplet':<28} {'cells a/b/c':>18} {'pair':>5} {'um':>8}  closest cells")
    overall = (np.inf, None)
    faults = 0
    summary = []
    close = []
    for stem in sorted(triplets):
        counts = "/".join(str(len(members[stem, letter])) for letter in "abc")
        worst = np.inf
        for first, second in (("a", "b"), ("a", "c"), ("b", "c")):
            one = sorted(members[stem, first])
            other = sorted(members[stem, second])
            gap, i, j = gaps([boxes[name] for name in one], [boxes[name] for name in other])
            verdict = "" if gap >= arguments.min else "  TOO CLOSE"
            lines.append(f"{stem + '*':<28} {counts:>18} {first + '-' + second:>5} {gap:8.2f}  {one[i]}, {other[j]}{verdict}")
            if gap < arguments.min:
                faults += 1
            worst = min(worst, gap)
            if gap < overall[0]:
                overall = (gap, f"{stem}* {first}-{second}")
        summary.append(f"{stem + '*':<28} {worst:8.2f}")
        for letter in "abc":
            cells = sorted(members[stem, letter])
            others = [boxes[name] for other in "abc" if other != letter for name in members[stem, other]]
            for cell, distance in zip(cells, nearest([boxes[name] for name in cells], others)):
                if distance < arguments.min:
                    close.append((distance, stem + letter, cell))
    lines.append("")
    lines.append("Smallest distance per triplet (um)")
    lines.extend(summary)
    lines.append(f"{'overall':<28} {overall[0]:8.2f}  ({overall[1]})")

    # CLOCK GATES
    # Listed where the copies have gates of their own
    if gates:
        lines.append("")
        lines.append("Clock gates of the copies, each in its copy's cone with the logic that only its enable uses")
        lines.append("and the buffers of its gated clock:")
        lines.append(f"{'copy':<28} {'gates':>6} {'enable cells':>13} {'clock buffers':>14}")
        for stem in sorted(triplets):
            for letter in "abc":
                found = gates.get((stem, letter))
                if found:
                    lines.append(f"{stem + letter:<28} {len(found['gates']):>6} {len(found['enable']):>13} "
                                 f"{len(found['clock']):>14}")

    # CELLS TOO CLOSE
    lines.append("")
    lines.append(f"Cone cells closer than {arguments.min:.2f} um to another copy's cone: {len(close)}"
                 + (f", {sum(1 for _, _, cell in close if cell not in synthesized)} of them added by the layout"
                    if close else ""))
    for distance, copy, cell in sorted(close)[:40]:
        lines.append(f"  {distance:6.2f}  {copy:<28} {cell} ({netlist.master[cell]})")
    if len(close) > 40:
        lines.append(f"  ... {len(close) - 40} more")

    # CELLS IN TWO COPIES
    lines.append("")
    lines.append(f"Cells that join two copies: {len(joined)}")
    for cell, reason in joined[:40]:
        lines.append(f"  {cell} ({netlist.master[cell]}) {reason}")

    # CELLS OUTSIDE THE CONES
    # Added cells that a copy drives but that lie in no copy's cone (buffers from
    # the voters to untriplicated logic), and repeaters on an untriplicated input
    # common to several copies, are listed and not judged.
    member_of = {cell: key for key, cells in members.items() for cell in cells}
    outside = defaultdict(list)
    for cell in netlist.master:
        if cell in member_of or cell in synthesized or cell in common:
            continue
        driven = {member_of[netlist.driver[net]] for net in netlist.traced(cell)
                  if net in netlist.driver and netlist.driver[net] in member_of}
        if len(driven) == 1:
            outside[driven.pop()].append(cell)
    lines.append("")
    lines.append(f"Repeaters on untriplicated inputs common to several copies, not judged: {len(common)}")
    lines.append("Added cells driven by a copy outside every cone, not judged:")
    lines.append(f"{'copy':<28} {'cells':>6} {'um':>8}  nearest to another copy")
    for stem in sorted(triplets):
        for letter in "abc":
            cells = sorted(outside[stem, letter])
            if not cells:
                continue
            others = [boxes[name] for other in "abc" if other != letter for name in members[stem, other]]
            gap, i, _ = gaps([boxes[name] for name in cells], others)
            lines.append(f"{stem + letter:<28} {len(cells):>6} {gap:8.2f}  {cells[i]}")

    lines.append("")
    if faults or joined:
        lines.append(f"triplet_spacing: FAIL, {faults} pairs of copies closer than {arguments.min:.2f} um, "
                     f"{len(joined)} cells that join two copies")
    else:
        lines.append(f"triplet_spacing: every pair of copies at least {arguments.min:.2f} um apart "
                     f"(smallest {overall[0]:.2f} um)")

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults or joined else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"triplet_spacing: {failure}")
        sys.exit(1)
