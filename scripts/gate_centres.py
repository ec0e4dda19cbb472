#!/usr/bin/env python3
"""Distance of each clock gate from the centre of the registers that it clocks, on a routed layout."""

import argparse
import re
import statistics
import sys
from pathlib import Path

GATE = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.def_file):
        if not Path(path).is_file():
            sys.exit(f"gate_centres: missing {path}")

    # NETLIST
    cells = re.findall(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", Path(args.netlist).read_text(), re.S | re.M)
    kind, outputs, loads = {}, {}, {}
    for master, name, body in cells:
        name = name.lstrip("\\")
        kind[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\")
            if pin in ("X", "Y", "Q", "GCLK"):
                outputs.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append(name)
    gates = [name for name, master in kind.items() if master == GATE]
    if not gates:
        sys.exit(f"gate_centres: no {GATE} in {args.netlist}")

    # PLACES
    places = {}
    for found in re.finditer(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             Path(args.def_file).read_text(), re.M):
        places[found.group(1).replace("\\", "")] = (int(found.group(2)) / 1000, int(found.group(3)) / 1000)

    # REGISTERS BELOW EACH GATE
    # Through the buffers of the tree below it, to the first register or gate
    rows = []
    for gate in gates:
        if gate not in places:
            sys.exit(f"gate_centres: {gate} is not placed in {args.def_file}")
        registers = []
        pending = list(outputs.get(gate, []))
        seen = set()
        while pending:
            for load in loads.get(pending.pop(), []):
                if load in seen:
                    continue
                seen.add(load)
                master = kind.get(load, "")
                if re.match(r"sg13g2_s?df", master):
                    registers.append(load)
                elif re.match(r"sg13g2_(buf|inv)_", master):
                    pending.extend(outputs.get(load, []))
        points = [places[register] for register in registers if register in places]
        if not points:
            continue
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        gate_x, gate_y = places[gate]
        span = max(abs(x - centre_x) + abs(y - centre_y) for x, y in points)
        rows.append((abs(gate_x - centre_x) + abs(gate_y - centre_y), span, len(points), gate))
    if not rows:
        sys.exit("gate_centres: no gate clocks a placed register")

    # REPORT
    rows.sort()
    lines = [f"Clock gates of {args.def_file}: distance from the centre of the registers below each",
             "gate, Manhattan, um; span is the farthest register from that centre", ""]
    for label, group in (("banks of up to 16 registers", [r for r in rows if r[2] <= 16]), ("all gates", rows)):
        distances = [r[0] for r in group]
        lines.append(f"{label:<28} {len(group):4d} gates, median {statistics.median(distances):6.1f}, "
                     f"90% {distances[int(0.9 * (len(distances) - 1))]:6.1f}, largest {distances[-1]:6.1f}; "
                     f"median span {statistics.median(r[1] for r in group):6.1f}")
    lines += ["", f"{'gate':<60} {'registers':>9} {'distance':>9} {'span':>7}"]
    lines += [f"{gate:<60} {count:9d} {distance:9.1f} {span:7.1f}" for distance, span, count, gate in reversed(rows)]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
