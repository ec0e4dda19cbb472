#!/usr/bin/env python3
"""Fail if synthesis has joined the copies of a triplicated register set."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.X)

COPY = re.compile(r"^(.*?_tmr_)([abc])(?=[./]|$)")


def liberty_cells(paths):
    """Cell name -> (pin directions, clock pins, sequential)."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, at = 1, match.end()
            while depth and at < len(text):
                if text[at] == "{":
                    depth += 1
                elif text[at] == "}":
                    depth -= 1
                at += 1
            body = text[match.end():at]
            pins, clocks = {}, set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                depth, end = 1, pin.end()
                while depth and end < len(body):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[pin.end():end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clocks.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 400])
                pins[bus.group(1)] = direction.group(1) if direction else "input"
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or bool(re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body))
            cells.setdefault(name, (pins, clocks, sequential))
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # in declaration order
        self.widths = {}               # signal -> (msb, lsb) or None
        self.directions = {}
        self.instances = []            # (type, name, {pin: [bits]})
        self.assigns = []              # ([lhs bits], [rhs bits])


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def parse_netlist(path):
    items = list(tokens(Path(path).read_text()))
    modules = {}
    at = 0

    def peek(offset=0):
        return items[at + offset] if at + offset < len(items) else (None, None)

    def take():
        nonlocal at
        at += 1
        return items[at - 1]

    def expect(value):
        kind, got = take()
        if got != value:
            raise SyntaxError(f"{path}: expected {value!r}, found {got!r}")

    def bits(module, name, select=None):
        width = module.widths.get(name)
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(module):
        kind, value = peek()
        if value == "{":
            take()
            result = []
            while True:
                result += expression(module)
                kind, value = take()
                if value == "}":
                    return result
                if value != ",":
                    raise SyntaxError(f"{path}: bad concatenation")
        if kind == "constant":
            take()
            size, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            number = digits.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                text = number
            elif base == "h":
                text = "".join(f"{int(c, 16):04b}" if c not in "xXzZ?" else c * 4 for c in number)
            elif base == "o":
                text = "".join(f"{int(c, 8):03b}" if c not in "xXzZ?" else c * 3 for c in number)
            else:
                text = f"{int(number):b}"
            text = text.rjust(width, "0")[-width:]
            return [f"'{c}" for c in text]
        if kind == "number":
            take()
            return [f"'{c}" for c in f"{int(value):032b}"]
        take()
        name = value
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take()
                low = int(take()[1])
            expect("]")
            return bits(module, name, (high, low))
        return bits(module, name)

    while at < len(items):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take()
            while peek()[1] != ")":
                kind, value = take()
                if kind == "name" and value not in ("input", "output", "inout", "wire"):
                    module.ports.append(value)
            take()
        expect(";")
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                width = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    width = (high, low)
                while True:
                    kind, name = take()
                    if name == ";":
                        break
                    if name == ",":
                        continue
                    if name in ("wire", "reg"):
                        continue
                    module.widths[name] = width
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                continue
            if value == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
                continue
            cell_type = value
            if peek()[1] == "#":
                take()
                depth = 0
                while True:
                    kind, value = take()
                    depth += value == "("
                    depth -= value == ")"
                    if depth == 0:
                        break
            instance = take()[1]
            expect("(")
            pins = {}
            while peek()[1] != ")":
                kind, value = take()
                if value == ",":
                    continue
                if value != ".":
                    raise SyntaxError(f"{path}: ordered connections on {instance} are not read")
                pin = take()[1]
                expect("(")
                pins[pin] = [] if peek()[1] == ")" else expression(module)
                expect(")")
            take()
            expect(";")
            module.instances.append((cell_type, instance, pins))
    return modules


class Design:
    """The netlist flattened to cells on joined nets."""

    def __init__(self, modules, top, library):
        self.parent = {}
        self.cells = {}                # path -> (type, {pin: net})
        self.kept = set()              # paths of module instances
        self.inputs = set()
        self.library = library
        self.modules = modules
        self.flatten(top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            if a.startswith("'"):
                a, b = b, a
            self.parent[a] = b

    def flatten(self, name, path, bound):
        module = self.modules[name]
        prefix = f"{path}/" if path else ""

        def net(bit):
            if bit.startswith("'"):
                return bit
            if bit in bound:
                return bound[bit]
            return prefix + bit

        if not path:
            for port in module.ports:
                if module.directions.get(port) == "input":
                    for bit in self_bits(module, port):
                        self.inputs.add(net(bit))
        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.join(net(a), net(b))
        for cell_type, instance, pins in module.instances:
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_bound = {}
                for pin, connected in pins.items():
                    child_bits = self_bits(child, pin)
                    for a, b in zip(reversed(child_bits), reversed(connected)):
                        child_bound[a] = net(b)
                self.kept.add(prefix + instance)
                self.flatten(cell_type, prefix + instance, child_bound)
            else:
                if cell_type not in self.library:
                    raise KeyError(f"no Liberty view of cell {cell_type} ({prefix}{instance})")
                connections = {}
                for pin, connected in pins.items():
                    if len(connected) == 1:
                        connections[pin] = net(connected[0])
                    else:
                        for index, bit in enumerate(reversed(connected)):
                            connections[f"{pin}[{index}]"] = net(bit)
                self.cells[prefix + instance] = (cell_type, connections)

    def resolve(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for path, (cell_type, pins) in self.cells.items():
            directions = self.library[cell_type][0]
            for pin, net in pins.items():
                root = self.find(net)
                pins[pin] = root
                if is_output(directions, pin):
                    self.drivers[root] = path
                else:
                    self.loads[root].append((path, pin))
        self.inputs = {self.find(n) for n in self.inputs}


def is_output(directions, pin):
    return directions.get(pin, directions.get(pin.split("[")[0], "input")) == "output"


def self_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{i}]" for i in range(high, low + step, step)]


def copy_of(path):
    found = COPY.match(path)
    return (found.group(1), found.group(2)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    modules = parse_netlist(args.netlist)
    top = args.top or next(name for name in modules
                           if not any(t == name for m in modules.values() for t, _, _ in m.instances))
    design = Design(modules, top, library)
    design.resolve()

    def sequential(path):
        return library[design.cells[path][0]][2]

    # COPIES
    # A copy is the instance whose name ends in _tmr_a, _b or _c, or in a flat
    # netlist every cell whose name begins with such a name.
    members = defaultdict(set)
    for path in design.cells:
        found = copy_of(path)
        if found:
            members[found].add(path)
    triplets = defaultdict(dict)
    for (base, letter), cells in members.items():
        triplets[base][letter] = cells
    if not triplets:
        sys.exit("check_tmr_cones: no triplication copies (*_tmr_a, *_tmr_b, *_tmr_c) in the netlist")

    faults = []
    for base, copies in sorted(triplets.items()):
        if sorted(copies) != ["a", "b", "c"]:
            faults.append(f"{base}[abc]: only copies {', '.join(sorted(copies))} are left")
        counts = {letter: sum(1 for c in cells if sequential(c)) for letter, cells in copies.items()}
        if len(set(counts.values())) > 1 or 0 in counts.values():
            faults.append(f"{base}[abc]: the copies hold unequal registers "
                          + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    # CONES
    # Each copy's cone runs back from the data and reset pins of its registers and
    # stops at registers, ports of the block and the ports of a kept copy.
    owners = defaultdict(set)
    for (base, letter), cells in members.items():
        kept = f"{base}{letter}" in design.kept
        cone = set()
        pending = []
        for path in cells:
            if not sequential(path):
                continue
            cell_type, pins = design.cells[path]
            clocks = library[cell_type][1]
            directions = library[cell_type][0]
            pending += [net for pin, net in pins.items()
                        if pin not in clocks and not is_output(directions, pin)]
        while pending:
            net = pending.pop()
            driver = design.drivers.get(net)
            if driver is None or driver in cone or sequential(driver):
                continue
            if kept and driver not in cells:
                continue
            cone.add(driver)
            cell_type, pins = design.cells[driver]
            directions = library[cell_type][0]
            pending += [n for p, n in pins.items() if not is_output(directions, p)]
        for cell in cone:
            owners[cell].add((base, letter))

    for cell, copies in sorted(owners.items()):
        by_triplet = defaultdict(list)
        for base, letter in copies:
            by_triplet[base].append(letter)
        for base, letters in by_triplet.items():
            if len(letters) > 1:
                faults.append(f"{cell} ({design.cells[cell][0]}) is in the cones of "
                              + " and ".join(f"{base}{l}" for l in sorted(letters)))

    # JOINED OUTSIDE
    # Logic ahead of a kept copy's port may carry one other copy's state, never two.
    for (base, letter), cells in members.items():
        if f"{base}{letter}" not in design.kept:
            continue
        entering = set()
        for path in cells:
            cell_type, pins = design.cells[path]
            directions = library[cell_type][0]
            for pin, net in pins.items():
                driver = design.drivers.get(net)
                if not is_output(directions, pin) and driver and driver not in cells:
                    entering.add(net)
        for net in entering:
            seen, reached, pending = set(), set(), [net]
            while pending:
                current = pending.pop()
                driver = design.drivers.get(current)
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                found = copy_of(driver)
                if found and found[0] == base:
                    reached.add(found[1])
                    continue
                if found or sequential(driver):
                    continue
                cell_type, pins = design.cells[driver]
                directions = library[cell_type][0]
                pending += [n for p, n in pins.items() if not is_output(directions, p)]
            if len(reached) > 1:
                faults.append(f"logic outside the copies joins {' and '.join(base + l for l in sorted(reached))}"
                              f" ahead of {base}{letter}")
                break

    for base, copies in sorted(triplets.items()):
        sizes = ", ".join(f"{letter} {len(cells)} cells" for letter, cells in sorted(copies.items()))
        print(f"triplet {base}[abc]: {sizes}")
    if faults:
        for fault in faults[:50]:
            print(f"FAIL {fault}")
        if len(faults) > 50:
            print(f"... {len(faults) - 50} more")
        sys.exit(1)
    print(f"check_tmr_cones: {len(triplets)} triplets, no cell shared between copies")


if __name__ == "__main__":
    main()
