#!/usr/bin/env python3
"""Cells of a synthesized netlist by top-level unit, logic assigned to the registers it feeds."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SRAM_OUTPUT = re.compile(r"^A_DOUT")
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*|slgcp\w*)$|^RM_")


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name)[0]
    return head if head.startswith("u_") else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(args.netlist).read_text(), flags=re.S)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S))
    if "ranging_modem" not in modules:
        sys.exit("cells_by_unit: no module ranging_modem in the netlist")
    body = modules["ranging_modem"]

    def leaf_count(module):
        # Kept copy modules hold cells of their own
        count = 0
        for statement in modules[module].split(";"):
            found = CELL.match(statement.strip())
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                kind = found.group(1)
                count += leaf_count(kind) if kind in modules else 1
        return count
    cells = {}
    drivers = {}
    inputs = defaultdict(list)
    for statement in body.split(";"):
        found = CELL.match(statement.strip())
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        kind, name = found.group(1), found.group(2).lstrip("\\")
        cells[name] = kind
        for pin, net in PIN.findall(found.group(3)):
            net = net.strip()
            if pin in OUTPUT_PINS or SRAM_OUTPUT.match(pin):
                drivers[net] = name
            else:
                inputs[name].append(net)
    if not cells:
        sys.exit("cells_by_unit: no cells read")

    # Registers, SRAMs and named cells give their own unit; other logic takes the
    # unit of the first registers it reaches backwards from them.
    owner = {name: unit_of(name) for name in cells if unit_of(name)}
    pending = [name for name in cells if SEQUENTIAL.search(cells[name]) and owner.get(name)]
    while pending:
        name = pending.pop()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver and driver not in owner:
                owner[driver] = owner[name]
                pending.append(driver)
    counts = Counter()
    for name, kind in cells.items():
        counts[owner.get(name, "(ports and shared)")] += leaf_count(kind) if kind in modules else 1
    total = sum(counts.values())
    print(f"{'unit':28s} {'cells':>7s}")
    for unit, count in counts.most_common():
        print(f"{unit:28s} {count:7d}")
    print(f"{'total':28s} {total:7d}")


if __name__ == "__main__":
    main()
