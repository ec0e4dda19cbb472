#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check each scan output."""

import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from shift_gates import ShiftGates

CHAINS = 8
MARGIN = 64                           # shift cycles beyond the longest chain
FLOP = re.compile(r"sg13g2_sdf")
INVERTER = re.compile(r"sg13g2_inv_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")

# The flops' Q gets a delay in the run-time copy of the cell models, because with
# zero-delay clock buffers a flop can otherwise see its neighbour's new Q in the
# same edge.
Q_DELAY = "0.1"


class Failure(Exception):
    pass


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
    if not directions:
        raise Failure("no cells in the LEF files")
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path, top):
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not found:
        raise Failure(f"{path} has no module {top}")
    body = re.sub(r"//[^\n]*", "", found.group(1))

    instances = {}
    ports = {}
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            if words[0] == "assign":
                raise Failure(f"assign statements are not followed: {statement[:80]}")
            continue
        cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not cell:
            raise Failure(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = cell.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return instances, ports


class Netlist:
    def __init__(self, instances, ports, directions):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            if master not in directions:
                raise Failure(f"no LEF view for {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        self.shift = ShiftGates(self.shift_driver, self.master, lambda name: self.instances[name][1])

    def shift_driver(self, net):
        if net in ("1'b0", "1'b1"):
            return ("CONST", net == "1'b1")
        if self.ports.get(net) == "input":
            return ("PIN", net)
        return self.driver.get(net)

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def stage(self, name):
        # Inversion of a buffer or an inverter, None for any other cell
        master = self.master(name)
        if INVERTER.match(master):
            return 1
        if BUFFER.match(master):
            return 0
        return None

    def output_of(self, name):
        pins = self.instances[name][1]
        for pin in ("X", "Y"):
            if pin in pins:
                return pins[pin]
        return None

    def source(self, net):
        # Driver of a net behind buffers and inverters, with the inversion on the way
        inversion = 0
        seen = set()
        while net not in self.ports or self.ports[net] != "input":
            if net in seen or net not in self.driver:
                return None, None, inversion
            seen.add(net)
            name, pin = self.driver[net]
            stage = self.stage(name)
            if stage is None:
                return name, pin, inversion
            inversion ^= stage
            net = self.pin(name, "A")
        return "port", net, inversion

    def reached(self, net):
        # Loads reached from a net through buffers, inverters and gates that pass
        # it while shifting, with the inversion
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversion = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                found.append(("port", net, inversion))
            for name, pin in self.loads.get(net, ()):
                stage = self.stage(name)
                if stage is None:
                    stage = self.shift.stage(name, pin)
                    if stage is None or not self.output_of(name):
                        found.append((name, pin, inversion))
                        continue
                    frontier.append((self.output_of(name), inversion ^ stage))
                else:
                    output = self.output_of(name)
                    if output:
                        frontier.append((output, inversion ^ stage))
        return found


def clock_path(netlist, net, known):
    # Clock gates from a clock net up to its port, nearest first, with the port,
    # or no port and the cell where the path leaves buffers, inverters and gates
    steps = []
    while True:
        if net in known:
            gates, port, stop = known[net]
            break
        if net is None or len(steps) > 256:
            gates, port, stop = (), None, "an open or looped net"
            break
        if netlist.ports.get(net) == "input":
            gates, port, stop = (), net, None
            break
        if net not in netlist.driver:
            gates, port, stop = (), None, f"undriven net {net}"
            break
        name, _ = netlist.driver[net]
        if netlist.stage(name) is not None:
            steps.append((net, None))
            net = netlist.pin(name, "A")
        elif CLOCK_GATE.match(netlist.master(name)):
            steps.append((net, name))
            net = netlist.pin(name, "CLK")
        else:
            gates, port, stop = (), None, f"{netlist.master(name)} {name}"
            break
    for step, gate in reversed(steps):
        if gate:
            gates = (gate, *gates)
        known[step] = (gates, port, stop)
    return gates, port, stop


def closed_gates(netlist, flops):
    # Every clock gate above the chained flip-flops must be opened by scan_en, or
    # the flip-flops behind it hold their value while shifting. Returns the number
    # of faults.
    known = {}
    behind = defaultdict(list)
    untraced = defaultdict(list)
    for flop in sorted(flops):
        gates, port, stop = clock_path(netlist, netlist.pin(flop, "CLK"), known)
        if port is None:
            untraced[stop].append(flop)
        for gate in gates:
            behind[gate].append(flop)
    faults = 0
    for stop, names in sorted(untraced.items()):
        print(f"clock of {len(names)} flip-flops, e.g. {names[0]}, does not come from a port through buffers, "
              f"inverters and clock gates: it stops at {stop}")
        faults += 1
    opened = 0
    for gate, names in sorted(behind.items()):
        source = netlist.shift.test_enable(gate)
        if source == "scan_en":
            opened += 1
            continue
        print(f"clock gate {gate}: test enable {source}, not scan_en, so {len(names)} flip-flops behind it "
              f"would not shift, e.g. {names[0]}")
        faults += 1
    print(f"{len(behind)} clock gates on the clocks of the chains, {opened} opened by scan_en")
    return faults


def chain_tail(netlist, chain):
    # scan_out[k] = AND(last flop Q, scan_en), behind a buffer
    port = f"scan_out[{chain}]"
    gate, _, inversion = netlist.source(port)
    if gate in (None, "port") or not netlist.master(gate).startswith("sg13g2_and2"):
        raise Failure(f"chain {chain}: {port} is not driven by an AND gate through buffers")
    tail = None
    for pin in ("A", "B"):
        name, what, pin_inversion = netlist.source(netlist.pin(gate, pin))
        if name == "port" and what == "scan_en" and pin_inversion == 0:
            continue
        if name is None or name == "port" or not FLOP.match(netlist.master(name)) or what != "Q":
            raise Failure(f"chain {chain}: input {pin} of {gate} comes neither from scan_en nor from a flip-flop")
        tail = (name, pin_inversion ^ inversion)
    if tail is None:
        raise Failure(f"chain {chain}: {gate} has no flip-flop input")
    return gate, tail


def trace_chain(netlist, chain):
    gate, (last, tail_inversion) = chain_tail(netlist, chain)
    order = []
    inversion = 0
    net = f"scan_in[{chain}]"
    if net not in netlist.ports:
        raise Failure(f"the netlist has no port {net}")
    visited = set()
    while True:
        loads = netlist.reached(net)
        scan_loads = [(name, pin_inversion) for name, pin, pin_inversion in loads
                      if name != "port" and pin == "SCD" and FLOP.match(netlist.master(name))]
        if order and order[-1] == last:
            if scan_loads:
                raise Failure(f"chain {chain}: last flip-flop {last} also feeds the scan input of {scan_loads[0][0]}")
            break
        if len(scan_loads) != 1:
            where = f"after {order[-1]}" if order else f"at {net}"
            raise Failure(f"chain {chain} broken {where} ({len(order)} flip-flops traced): "
                          f"{len(scan_loads)} scan inputs reached, expected 1")
        name, link_inversion = scan_loads[0]
        if name in visited:
            raise Failure(f"chain {chain} loops at {name}")
        visited.add(name)
        order.append(name)
        inversion ^= link_inversion
        net = netlist.pin(name, "Q")
        if net is None:
            raise Failure(f"chain {chain}: {name} has no Q net")
    return order, inversion ^ tail_inversion


def cell_models(models, out):
    # Run-time copy of the kit's cell models with a delay on each flop's Q
    text = Path(models).read_text()
    text, count = re.subn(r"\bbuf\s*\(\s*Q\s*,\s*int_fwire_IQ\s*\)", f"buf #({Q_DELAY}) (Q, int_fwire_IQ)", text)
    if not count:
        raise Failure(f"no flip-flop output found in {models}")
    out.write_text(text)
    return count


def read_shift_log(path, cycles):
    streams = {}
    done = False
    for line in Path(path).read_text().splitlines():
        found = re.match(r"SHIFT (\d+) ([01xzXZ]{8}) ([01xzXZ]{8})\s*$", line)
        if found:
            cycle = int(found.group(1))
            streams[cycle] = (found.group(2)[::-1], found.group(3)[::-1])
        elif re.match(rf"SHIFT DONE {cycles}\s*$", line):
            done = True
    if not done or sorted(streams) != list(range(cycles)):
        raise Failure(f"simulation did not finish its {cycles} cycles (see {path})")
    return [streams[cycle] for cycle in range(cycles)]


def latency(inputs, outputs, inversion, start):
    # Smallest delay at which the output repeats the input to the end
    flip = {"0": "1", "1": "0"}
    expected = [flip[bit] if inversion else bit for bit in inputs]
    for delay in range(start, len(outputs) - MARGIN // 2):
        if outputs[delay:] == expected[:len(outputs) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ranging_modem")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="standard cell models")
    parser.add_argument("--primitives", required=True, help="user primitives of the cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command: TOP FILELIST PLUSARGS...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("--spare", help="name pattern of spare flip-flops, left out when on no chain")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.cells, arguments.primitives, arguments.bench,
                 *arguments.lef, *arguments.model]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # CHAINS FROM THE NETLIST
    start = time.time()
    instances, ports = read_netlist(arguments.netlist, arguments.top)
    netlist = Netlist(instances, ports, lef_directions(arguments.lef))
    chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    flops = {name for name, (master, _) in instances.items() if FLOP.match(master)}
    chained = set()
    for order, _ in chains:
        chained.update(order)
    loose = sorted(flops - chained)
    # A spare flip-flop is unused while its clock is tied; one that a fix has
    # clocked must be on a chain like any other.
    if arguments.spare:
        def tied(name):
            net = netlist.pin(name, "CLK")
            driver = netlist.driver.get(net) if net else None
            return net is None or net in ("1'b0", "1'b1") or (driver and TIE.match(netlist.master(driver[0])))

        spares = [name for name in loose if fnmatch.fnmatchcase(name, arguments.spare) and tied(name)]
        loose = [name for name in loose if name not in spares]
        print(f"{len(spares)} unused spare flip-flops ({arguments.spare}, clock tied) left out")
    for chain, (order, inversion) in enumerate(chains):
        print(f"chain {chain}: {len(order)} flip-flops, {order[0]} to {order[-1]}"
              f"{', inverting' if inversion else ''}")
    print(f"{len(chained)} of {len(flops)} scan flip-flops on the chains ({time.time() - start:.1f} s to trace)")
    if loose:
        raise Failure(f"{len(loose)} scan flip-flops are on no chain, e.g. {loose[0]}")
    clock_faults = closed_gates(netlist, chained)

    # SIMULATION
    cycles = max(len(order) for order, _ in chains) + MARGIN
    models = work / "cell_models.v"
    cell_models(arguments.cells, models)
    filelist = work / "files.f"
    files = [arguments.primitives, models, *arguments.model, arguments.netlist, arguments.bench]
    filelist.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log = work / "simulation.log"
    command = [*shlex.split(arguments.simulator), "scan_shift_tb", str(filelist), f"+cycles={cycles}"]
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation ran past {arguments.timeout:.0f} s (see {log})")
    except OSError as error:
        raise Failure(f"simulator did not start: {error}")
    print(f"simulation of {cycles} shift cycles took {time.time() - start:.0f} s")
    if result.returncode != 0:
        raise Failure(f"simulator exited with {result.returncode} (see {log})")

    # CHECK
    samples = read_shift_log(log, cycles)
    faults = 0
    for chain, (order, inversion) in enumerate(chains):
        length = len(order)
        inputs = [sample[0][chain] for sample in samples]
        outputs = [sample[1][chain] for sample in samples]
        if any(bit not in "01" for bit in inputs):
            raise Failure(f"chain {chain}: the bench drove an unknown scan input")
        expected = inputs[:cycles - length]
        if inversion:
            expected = ["1" if bit == "0" else "0" for bit in expected]
        wrong = [cycle for cycle in range(length, cycles) if outputs[cycle] != expected[cycle - length]]
        if wrong:
            seen = latency(inputs, outputs, inversion, 1)
            seen_text = f"pattern seen after {seen} cycles" if seen else "pattern not seen at any delay"
            print(f"chain {chain}: FAIL, {len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]}, "
                  f"expected after {length} cycles, {seen_text}")
            faults += 1
        else:
            print(f"chain {chain}: pattern out after exactly {length} cycles, {cycles - length} bits checked")
    if clock_faults:
        print(f"scan_shift: FAIL, {clock_faults} clock faults: flip-flops whose clock does not pass while shifting")
    if faults:
        print(f"scan_shift: {faults} chains failed")
    if faults or clock_faults:
        return 1
    print(f"scan_shift: all {CHAINS} chains shift")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan_shift: {failure}")
        sys.exit(1)
