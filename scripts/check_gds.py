#!/usr/bin/env python3
"""Check a merged layout against its physical netlist: top cell, macros and cell content."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", re.M)


class Failure(Exception):
    pass


def netlist_masters(path, top):
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not found:
        raise Failure(f"{path} has no module {top}")
    body = re.sub(r"//[^\n]*", "", found.group(1))
    masters = Counter(master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS)
    if not masters:
        raise Failure(f"{path}: no instances in {top}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="physical netlist, every cell included")
    parser.add_argument("--macro", action="append", required=True, help="macro that the layout must contain")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.netlist):
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    layout = db.Layout()
    layout.read(arguments.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise Failure(f"top cells are {', '.join(tops) or 'none'}, expected {arguments.top} alone")
    top = layout.top_cell()

    # INSTANCES AGAINST THE NETLIST
    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    expected = netlist_masters(arguments.netlist, arguments.top)
    faults = []
    for macro in arguments.macro:
        if expected[macro] == 0:
            faults.append(f"the netlist has no instance of {macro}")
        if placed[macro] == 0:
            faults.append(f"the layout has no instance of {macro}")
    for master, count in sorted(expected.items()):
        if placed[master] != count:
            faults.append(f"{master}: {placed[master]} in the layout, {count} in the netlist")

    # CELL CONTENT
    # A cell without shapes anywhere below it was left as an abstract by the merge.
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.bbox().empty():
            faults.append(f"{name} has no shapes")

    for master in arguments.macro:
        print(f"{master}: {placed[master]} placed, {expected[master]} in the netlist")
    fill = sum(count for name, count in placed.items() if "fill" in name)
    print(f"{arguments.top}: {sum(expected.values())} instances of {len(expected)} cells in the netlist, "
          f"{fill} of them fill cells; {len(placed)} cells placed in the top cell")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"check_gds: {len(faults)} faults in {arguments.gds}")
        return 1
    print(f"check_gds: {arguments.gds} has top cell {arguments.top} and every cell of the netlist")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"check_gds: {failure}")
        sys.exit(1)
