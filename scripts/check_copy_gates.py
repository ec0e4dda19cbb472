#!/usr/bin/env python3
"""Clock gates of a netlist against the triplicated copies, with a report of every gate."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
REGISTER = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
TIES = {"sg13g2_tielo": "1'b0", "sg13g2_tiehi": "1'b1"}
COPY = re.compile(r"^(.+_tmr_)([abc])$")
# A copy's own gates come from the RTL's clock gate wrapper, one for the copy or
# one per bank (u_copy_gate, g_bank[N].u_bank_gate). Synthesis names the gates it
# infers otherwise (clockgate$_N).
COPY_GATE = re.compile(r"^(?:u_copy_gate|g_bank\[\d+\]\.u_bank_gate)\.u_cell$")
UNIT_GATE = re.compile(r"^[\w.]*_gate\.u_cell$")
DECLARATION = re.compile(r"(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:signed\b\s*)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", flags=re.S)
TOKEN = re.compile(r"\s*(?:\\(\S+)(?=\s)|([A-Za-z_][\w$]*)|(\d*)\s*'\s*([bdhBDH])\s*([0-9a-fA-FxXzZ_]+)|([{},]))")
SELECT = re.compile(r"\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]")


class Failure(Exception):
    pass


def read_lef(paths):
    # Pin directions of every macro, bus pins also by their base name
    directions = defaultdict(dict)
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing LEF {path}")
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
                directions[macro].setdefault(re.sub(r"\[\d+\]$", "", pin), words[1])
    if not directions:
        raise Failure("no cells in the LEF files")
    return directions


# VERILOG
class Module:
    def __init__(self, name, text, path):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, left, right, names = declared.groups()
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
                    name = name.lstrip("\\")
                    if left is not None:
                        self.ranges[name] = (int(left), int(right))
                    if kind in ("input", "output", "inout"):
                        self.directions[name] = kind
                continue
            if statement.startswith("assign"):
                found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
                if not found:
                    raise Failure(f"unparsed statement in {path}: {statement[:80]}")
                self.assigns.append((found.group(1), found.group(2)))
                continue
            cell = re.match(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not cell:
                raise Failure(f"unparsed statement in {path}: {statement[:80]}")
            master, name, connections = cell.groups()
            pins = re.findall(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)", connections)
            if re.sub(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)|[\s,]", "", connections):
                raise Failure(f"unparsed connections of {name.strip()} in {path}")
            self.instances.append((master, name.strip().lstrip("\\"),
                                   [(pin.strip().lstrip("\\"), expression) for pin, expression in pins]))

    def bits(self, expression):
        # Net names of an expression, most significant bit first
        found = []
        position = 0
        text = expression + " "
        while position < len(text.rstrip()):
            token = TOKEN.match(text, position)
            if not token:
                raise Failure(f"unparsed expression in module {self.name}: {expression.strip()[:80]}")
            position = token.end()
            escaped, plain, width, base, digits, symbol = token.groups()
            if symbol:
                continue
            if base:
                value = int(digits.replace("_", "").replace("x", "0").replace("X", "0")
                            .replace("z", "0").replace("Z", "0"), {"b": 2, "d": 10, "h": 16}[base.lower()])
                size = int(width) if width else max(value.bit_length(), 1)
                found.extend(f"1'b{value >> bit & 1}" for bit in reversed(range(size)))
                continue
            name = escaped or plain
            select = SELECT.match(text, position)
            if select:
                position = select.end()
                high = int(select.group(1))
                low = int(select.group(2)) if select.group(2) is not None else high
            elif name in self.ranges:
                high, low = self.ranges[name]
            else:
                found.append(name)
                continue
            step = -1 if high >= low else 1
            found.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        return found

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\S+?)\s*(?:\(.*?\))?\s*;(.*?)^\s*endmodule\b", text, flags=re.S | re.M):
        modules[found.group(1)] = Module(found.group(1), found.group(2), path)
    if not modules:
        raise Failure(f"no module in {path}")
    headers = len(re.findall(r"^\s*module\s", text, flags=re.M))
    if headers != len(modules):
        raise Failure(f"{path} has {headers} module headers and {len(modules)} whole modules (cut short?)")
    return modules


class Netlist:
    # Flat cells and nets. A cell of a kept module is named PATH/NAME, as in the
    # layout's netlist.
    def __init__(self, modules, top, directions):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parent = {}
        used = {master for module in modules.values() for master, _, _ in module.instances}
        if top is None:
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise Failure(f"{len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            raise Failure(f"no module {top}")
        self.expand(modules, modules[top], "", {})

        for net in list(self.parent):
            self.find(net)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise Failure(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in modules[top].directions.items():
            if direction == "input":
                for bit in modules[top].port_bits(port):
                    self.driver.setdefault(self.find(bit), ("PORT", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and names nearer the top stand for the joined net
        if (second.startswith("1'b"), -second.count("/")) > (first.startswith("1'b"), -first.count("/")):
            first, second = second, first
        self.parent[second] = first

    def expand(self, modules, module, prefix, ports):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return ports.get(bit, prefix + bit)

        for left, right in module.assigns:
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"assign of unequal widths in module {module.name}: {left.strip()[:60]}")
            for first, second in zip(left_bits, right_bits):
                self.join(net(first), net(second))
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, expression in connections:
                    outer = module.bits(expression)
                    if not outer:
                        continue
                    if pin not in child.directions:
                        raise Failure(f"module {master} has no port {pin} ({prefix}{name})")
                    bits = child.port_bits(pin)
                    if len(bits) != len(outer):
                        raise Failure(f"port {pin} of {prefix}{name} has {len(bits)} bits and {len(outer)} connected")
                    inner.update({bit: net(other) for bit, other in zip(bits, outer)})
                self.expand(modules, child, f"{prefix}{name}/", inner)
                continue
            pins = {}
            for pin, expression in connections:
                bits = module.bits(expression)
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net(bit)
            self.cells[prefix + name] = (master, pins)

    def master(self, cell):
        return self.cells[cell][0]

    def pin(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def output(self, cell):
        for pin, net in self.cells[cell][1].items():
            if self.driver.get(net) == (cell, pin):
                return net
        return None


# CLOCK STRUCTURE
class Copies:
    # Copies are taken from the heads of register names (PATH_tmr_a/...), because
    # a cell added by the layout may carry a copy's name elsewhere in its own.
    def __init__(self, registers):
        self.names = sorted({register.split("/", 1)[0] for register in registers
                             if "/" in register and COPY.match(register.split("/", 1)[0])})

    def __call__(self, cell):
        head = cell.split("/", 1)[0]
        return head if "/" in cell and head in self.names else None


def clock_source(netlist, net, cache):
    # First clock gate, port or other cell up the tree from a clock net, through
    # buffers and inverters
    path = []
    source = None
    while source is None:
        if net in cache:
            source = cache[net]
            break
        path.append(net)
        driver = netlist.driver.get(net)
        if net.startswith("1'b"):
            source = ("constant", net)
        elif driver is None:
            source = ("undriven", net)
        elif driver[0] == "PORT":
            source = ("port", driver[1])
        else:
            cell = driver[0]
            master = netlist.master(cell)
            if CLOCK_GATE.match(master):
                source = ("gate", cell)
            elif BUFFER.match(master) or INVERTER.match(master):
                net = netlist.pin(cell, "A")
                if net is None:
                    source = ("undriven", cell)
                elif net in path:
                    source = ("loop", cell)
            elif master in TIES:
                source = ("constant", TIES[master])
            else:
                source = ("cell", cell)
    for step in path:
        cache[step] = source
    return source


def enable_cone(netlist, gate):
    # Nets from a gate's enable pin back through buffers and inverters, with the
    # cell that computes the enable
    nets = []
    net = netlist.pin(gate, "GATE")
    while net is not None and net not in nets:
        nets.append(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return nets, None
        master = netlist.master(driver[0])
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return nets, driver[0]
        net = netlist.pin(driver[0], "A")
    return nets, None


def gated_tree(netlist, gate):
    # Nets below a gate's output down to the next gate or register, and every
    # cell that they reach
    nets = []
    reached = []
    pending = [netlist.pin(gate, "GCLK")]
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.append(net)
        for cell, pin in netlist.loads.get(net, ()):
            reached.append(cell)
            master = netlist.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                pending.append(netlist.output(cell))
    return nets, reached


def kind(gate, copy_of):
    copy = copy_of(gate)
    if copy:
        return "copy" if COPY_GATE.match(gate[len(copy) + 1:]) else "inferred"
    return "unit" if UNIT_GATE.match(gate) else "inferred"


def unit_of(register, copy_of):
    copy = copy_of(register)
    if copy:
        return copy
    return register.split(".", 1)[0] if "." in register else "top"


def bank(registers):
    if not registers:
        return "-"
    names = [re.sub(r"\$_\w+$", "", name) for name in registers]
    prefix = os.path.commonprefix(names)
    if len(set(names)) > 1:
        cut = max(prefix.rfind(mark) for mark in "[./")
        prefix = prefix[:cut] if cut > 0 else ""
    return prefix or "-"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check(netlist, triplets):
    faults = []
    cache = {}
    gates = sorted((cell for cell, (master, _) in netlist.cells.items() if CLOCK_GATE.match(master)), key=natural)
    registers = sorted(cell for cell, (master, _) in netlist.cells.items() if REGISTER.match(master))
    copy_of = Copies(registers)
    copies = copy_of.names

    # COPIES
    if not copies:
        raise Failure("no triplicated copies (NAME_tmr_a, _b, _c)")
    stems = defaultdict(list)
    for copy in copies:
        stems[COPY.match(copy).group(1)].append(COPY.match(copy).group(2))
    for stem, letters in sorted(stems.items()):
        if letters != ["a", "b", "c"]:
            faults.append(f"triplet {stem}* has copies {', '.join(letters)}")
    if triplets is not None and len(stems) != triplets:
        faults.append(f"{len(stems)} triplets found, {triplets} expected")

    # NEAREST GATE OF EVERY REGISTER AND GATE
    behind = {}
    for register in registers:
        net = netlist.pin(register, "CLK")
        behind[register] = clock_source(netlist, net, cache) if net else ("undriven", register)
    parent = {}
    for gate in gates:
        net = netlist.pin(gate, "CLK")
        parent[gate] = clock_source(netlist, net, cache) if net else ("undriven", gate)
    clocked = defaultdict(list)
    for register, (what, source) in behind.items():
        if what == "gate":
            clocked[source].append(register)

    # GATES INSIDE A COPY
    own = defaultdict(list)
    for gate in gates:
        copy = copy_of(gate)
        if not copy:
            continue
        if kind(gate, copy_of) == "copy":
            own[copy].append(gate)
        else:
            faults.append(f"the inferred clock gate {gate} lies inside copy {copy}")
    for copy in copies:
        if copy not in own:
            faults.append(f"copy {copy} has no clock gate of its own (u_copy_gate or g_bank[N].u_bank_gate)")

    # COPY REGISTERS AND THEIR GATES
    wrong = defaultdict(list)
    for register in registers:
        copy = copy_of(register)
        if copy and not (behind[register][0] == "gate" and behind[register][1] in own.get(copy, ())):
            wrong[(copy, behind[register])].append(register)
    for (copy, (what, source)), names in sorted(wrong.items()):
        if what == "gate" and kind(source, copy_of) == "copy":
            cause = f"copy {copy_of(source)}'s gate {source}"
        elif what == "gate":
            cause = f"the {kind(source, copy_of)} gate {source}"
        else:
            cause = f"{what} {source}, behind no gate"
        faults.append(f"{plural(len(names), 'register')} of copy {copy} clocked from {cause}, such as {names[0]}")
    for copy, gate in sorted((copy, gate) for copy, gates in own.items() for gate in gates):
        if not clocked.get(gate):
            faults.append(f"the gate {gate} of copy {copy} clocks no register")
        spread = sorted({unit_of(register, copy_of) for register in clocked.get(gate, ())} - {copy})
        if spread:
            faults.append(f"the gate {gate} of copy {copy} also clocks registers of {', '.join(spread)}")

    # NETS SHARED BETWEEN COPIES
    for copy, gate in sorted((copy, gate) for copy, gates in own.items() for gate in gates):
        nets, computed = enable_cone(netlist, gate)
        for net in nets:
            driver = netlist.driver.get(net)
            touched = [cell for cell, _ in netlist.loads.get(net, ())]
            if driver and driver[0] != "PORT":
                touched.append(driver[0])
            others = sorted({copy_of(cell) for cell in touched} - {None, copy})
            if others:
                faults.append(f"the enable net {net} of copy {copy}'s gate {gate} is shared with {', '.join(others)}")
        if computed is None:
            source = nets[-1] if nets else "open"
            faults.append(f"the enable of copy {copy}'s gate {gate} comes from no logic ({source})")
        tree, reached = gated_tree(netlist, gate)
        for cell in reached:
            other = copy_of(cell)
            if other and other != copy:
                where = next(net for net in tree if any(load == cell for load, _ in netlist.loads.get(net, ())))
                faults.append(f"the gated clock net {where} of copy {copy}'s gate {gate} reaches {cell} "
                              f"of copy {other}")
                break

    rows = []
    for gate in gates:
        names = clocked.get(gate, [])
        what, source = parent[gate]
        above = source if what == "gate" else "-"
        enable = netlist.pin(gate, "GATE") or "-"
        units = ",".join(sorted({unit_of(name, copy_of) for name in names})) or "-"
        rows.append((gate, kind(gate, copy_of), str(len(names)), bank(names), units, above, enable))
    order = {"unit": 0, "copy": 1, "inferred": 2}
    rows.sort(key=lambda row: (order[row[1]], natural(row[0])))
    summary = {
        "gates": len(gates),
        "kinds": Counter(row[1] for row in rows),
        "registers": len(registers),
        "gated": sum(len(names) for names in clocked.values()),
        "copies": len(copies),
    }
    return rows, faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized or routed netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--top", help="top module, when the netlist has several")
    parser.add_argument("--triplets", type=int, help="number of triplets the netlist must hold")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).is_file():
            raise Failure(f"missing netlist {arguments.netlist}")
        directions = read_lef(arguments.lef)
        netlist = Netlist(read_netlist(arguments.netlist), arguments.top, directions)
        rows, faults, summary = check(netlist, arguments.triplets)
    except Failure as failure:
        sys.exit(f"check_copy_gates: FAIL: {failure}")

    kinds = summary["kinds"]
    lines = [f"Clock gates of {Path(arguments.netlist).name}: {summary['gates']} "
             f"({kinds['unit']} unit, {kinds['copy']} copy, {kinds['inferred']} inferred).",
             f"{summary['gated']} of {summary['registers']} registers are behind a gate. "
             f"{summary['copies']} triplicated copies.",
             "A gate's registers are those it clocks with no other gate between them, through buffers "
             "and inverters of the tree.",
             "The parent is the gate that clocks the gate itself, and the enable is the net on its GATE pin.",
             ""]
    table = [("gate", "kind", "registers", "bank", "unit", "parent", "enable")] + rows
    widths = [max(len(row[column]) for row in table) for column in range(7)]
    for row in table:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.extend(f"check_copy_gates: FAIL: {fault}" for fault in faults)
    if faults:
        lines.append(f"check_copy_gates: FAIL, {plural(len(faults), 'fault')}")
    else:
        lines.append("check_copy_gates: pass, every copy clocked from its own gates alone, "
                     "no inferred gate inside a copy, no gate or net shared between copies")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))
    print("\n".join(lines[-len(faults) - 1:] if faults else lines[-1:]))
    print(f"check_copy_gates: report in {arguments.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
