#!/usr/bin/env python3
"""Order of the flip-flops on every scan chain of the routed block, scan_in to scan_out."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from shift_gates import ShiftGates

CHAINS = 8
FLOP = re.compile(r"sg13g2_sdf")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")


class Failure(Exception):
    pass


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not outputs:
        raise Failure("no cells with outputs in the LEF files")
    return outputs


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    scale = None
    components = {}
    nets = {}
    port_nets = {}
    part = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS "):
                part = "components"
                continue
            if line.startswith("PINS "):
                part = "pins"
                continue
            if line.startswith("NETS "):
                part = "nets"
                continue
            if line.startswith("END "):
                if part == "nets" and entry:
                    raise Failure("the NETS section ends inside a net")
                part = None
                continue
            if part is None:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if part == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text,
                                 flags=re.S)
                if found:
                    components[plain(found.group(1))] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif part == "pins":
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                if found:
                    port_nets[plain(found.group(1))] = plain(found.group(2))
            else:
                found = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|;)", text, flags=re.S)
                if not found:
                    raise Failure(f"unparsed net entry: {text[:80]}")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
                nets[plain(found.group(1))] = [(plain(inst), pin) for inst, pin in pins]
    if scale is None or not components or not nets or not port_nets:
        raise Failure("the DEF lacks its units, components, pins or nets")
    return scale, components, nets, port_nets


class Netlist:
    def __init__(self, components, nets, outputs):
        self.components = components
        self.nets = nets
        self.outputs = outputs
        self.pin_net = {}
        self.inst_pins = defaultdict(dict)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
                    self.inst_pins[inst][pin] = net
        self.shift = ShiftGates(self.driver, self.cell, lambda inst: self.inst_pins[inst])

    def cell(self, inst):
        return self.components[inst][0]

    def is_output(self, inst, pin):
        return pin in self.outputs.get(self.cell(inst), ())

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if inst != "PIN" and not self.is_output(inst, pin)]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if self.is_output(inst, pin):
                return (inst, pin)
        return None

    def output_net(self, inst):
        for pin in self.outputs.get(self.cell(inst), ()):
            if (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    def follow(self, net):
        """Scan inputs and chain-end gates reached from a net through buffers,
        inverters and gates that pass it while shifting."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                cell = self.cell(inst)
                if FLOP.match(cell) and pin == "SCD":
                    found.append((inst, inverted))
                elif re.fullmatch(r"scan_out_gate_\d+", inst) and pin == "A":
                    found.append((inst, inverted))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    after = self.output_net(inst)
                    if after:
                        pending.append((after, inverted ^ bool(INVERTER.match(cell))))
                else:
                    passing = self.shift.stage(inst, pin)
                    after = self.output_net(inst)
                    if passing is not None and after:
                        pending.append((after, inverted ^ bool(passing)))
        return found

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return ""
            driver = self.driver(net)
            if driver is None:
                return ""
            source, pin = driver
            if source == "PIN":
                return pin
            cell = self.cell(source)
            if not (BUFFER.match(cell) or INVERTER.match(cell) or CLOCK_GATE.match(cell)):
                return ""
            if CLOCK_GATE.match(cell) and self.shift.test_enable(source) != "scan_en":
                raise Failure(f"clock gate {source} above {inst} does not open while shifting: "
                              f"test enable {self.shift.test_enable(source)}, not scan_en")
            net = self.pin_net.get((source, "CLK" if CLOCK_GATE.match(cell) else "A"))
        return ""


def trace(netlist, port_nets, chain):
    head = port_nets.get(f"scan_in[{chain}]")
    if head is None:
        raise Failure(f"no port scan_in[{chain}]")
    order = []
    visited = set()
    net = head
    inverted = False
    while True:
        reached = netlist.follow(net)
        if len(reached) != 1:
            names = ", ".join(inst for inst, _ in reached) or "nothing"
            raise Failure(f"chain {chain}: after {len(order)} flip-flops the chain reaches {names}")
        inst, flips = reached[0]
        inverted ^= flips
        if inst.startswith("scan_out_gate_"):
            if inst != f"scan_out_gate_{chain}":
                raise Failure(f"chain {chain} ends at {inst}")
            break
        if inst in visited:
            raise Failure(f"chain {chain} passes {inst} twice")
        visited.add(inst)
        order.append((inst, inverted))
        net = netlist.pin_net.get((inst, "Q"))
        if net is None:
            raise Failure(f"chain {chain}: {inst} has no Q net")

    gate_net = netlist.output_net(f"scan_out_gate_{chain}")
    out_net = port_nets.get(f"scan_out[{chain}]")
    for _ in range(8):
        if gate_net == out_net:
            break
        loads = netlist.loads(gate_net)
        if len(loads) != 1 or not BUFFER.match(netlist.cell(loads[0][0])):
            raise Failure(f"chain {chain}: the gate does not reach scan_out[{chain}] through buffers")
        gate_net = netlist.output_net(loads[0][0])
    else:
        raise Failure(f"chain {chain}: the gate does not reach scan_out[{chain}]")
    return order, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", help="name pattern of spare flip-flops, left out while their clock is tied")
    args = parser.parse_args()

    try:
        outputs = lef_outputs(args.lef)
        scale, components, nets, port_nets = read_def(args.def_path)
        netlist = Netlist(components, nets, outputs)
        chains = []
        for chain in range(CHAINS):
            order, inverted = trace(netlist, port_nets, chain)
            clocks = {netlist.clock_port(inst) for inst, _ in order}
            if len(clocks) != 1 or "" in clocks:
                raise Failure(f"chain {chain} is clocked by {', '.join(sorted(clocks)) or 'no port'}")
            chains.append((order, inverted, clocks.pop()))
    except (Failure, OSError) as error:
        sys.exit(f"scan_order: {error}")

    flops = {inst for inst, (cell, _, _) in components.items() if FLOP.match(cell)}
    on_chains = {inst for order, _, _ in chains for inst, _ in order}
    spares = set()
    if args.spare:
        for inst in flops - on_chains:
            clock = netlist.pin_net.get((inst, "CLK"))
            driver = netlist.driver(clock) if clock else None
            tied = clock is None or (driver and driver[0] != "PIN" and TIE.match(netlist.cell(driver[0])))
            if fnmatch.fnmatchcase(inst, args.spare) and tied:
                spares.add(inst)
    if flops - spares != on_chains:
        missing = sorted(flops - spares - on_chains)
        sys.exit(f"scan_order: {len(missing)} scan flip-flops on no chain, such as {', '.join(missing[:3])}")

    lines = [f"Scan chains of {Path(args.def_path).name}, each from scan_in to scan_out.",
             "Position 1 is the flip-flop next to scan_in, and the last position drives scan_out.",
             "A flip-flop marked 'inverted' holds the complement of the bit shifted in.",
             *([f"{len(spares)} unused spare flip-flops ({args.spare}, clock tied) are on no chain."] if spares else []),
             ""]
    for chain, (order, inverted, clock) in enumerate(chains):
        lines.append(f"chain {chain}  scan_in[{chain}] to scan_out[{chain}]  {len(order)} flip-flops  clock {clock}"
                     f"  output {'inverted' if inverted else 'true'}")
        for index, (inst, flipped) in enumerate(order, start=1):
            cell, x, y = components[inst]
            lines.append(f"  {index:5d}  {inst}  {cell}  ({x / scale:.2f}, {y / scale:.2f})"
                         + ("  inverted" if flipped else ""))
        lines.append("")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    for chain, (order, inverted, clock) in enumerate(chains):
        print(f"chain {chain}: {len(order)} flip-flops on {clock}, {order[0][0]} to {order[-1][0]}")
    print(f"scan_order: {len(on_chains)} of {len(flops)} scan flip-flops written to {args.out}")


if __name__ == "__main__":
    main()
