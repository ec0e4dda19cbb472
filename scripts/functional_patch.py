#!/usr/bin/env python3
"""Functional patch of a routed layout from the synthesized netlist of changed RTL."""

import argparse
import collections
import fnmatch
import re
import sys
import zlib

import numpy

WORDS = 256

# LIBERTY


def read_liberty(paths):
    """Cells: name -> {"outputs": {pin: function or None}, "inputs": set, "kind": ...}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = {"outputs": {}, "inputs": set(), "kind": "logic"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif re.search(r"\blatch\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["kind"] = "state"
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                inner_start = pin.end()
                inner_depth = 1
                inner = inner_start
                while inner_depth:
                    brace = re.compile(r"[{}]").search(body, inner)
                    inner_depth += 1 if brace.group() == "{" else -1
                    inner = brace.end()
                pin_body = body[inner_start:inner]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                pin_name = pin.group(2)
                if direction.group(1) == "output":
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                    cell["outputs"][pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].add(pin_name)
            if name.startswith("RM_IHPSG13"):
                cell["kind"] = "macro"
            cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", expression)
    if expression.strip() in ("0", "1"):
        constant = expression.strip() == "1"
        return lambda p, zero: ~zero if constant else zero.copy()
    return eval("lambda p, zero: " + expression)  # noqa: S307


# NETLISTS


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.instances = {}        # plain name -> (master, {pin: net})
        self.places = {}           # plain name -> (x, y, orientation)
        self.def_names = {}        # plain name -> name as the layout writes it
        self.net_def_names = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}          # assign lhs -> rhs
        self.port_nets = {}        # port -> the net on its pin, where that is named otherwise
        self.net_ports = {}

    def port_net(self, port):
        return self.port_nets.get(port, port)

    def finish(self, cells):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and (pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.port_net(port)].append(("", port))


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = []
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                fields = text.split()
                name, master = fields[1], fields[2]
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                key = plain(name)
                netlist.instances[key] = (master, {})
                netlist.def_names[key] = name
                if place:
                    netlist.places[key] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "pins":
                fields = text.split()
                name = plain(fields[1])
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if direction and direction.group(1) == "INPUT":
                    netlist.inputs.add(name)
                elif direction and direction.group(1) == "OUTPUT":
                    netlist.outputs.add(name)
            elif section == "nets":
                head = text.split("+", 1)[0]
                fields = head.split()
                net = plain(fields[1])
                netlist.net_def_names[net] = fields[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if inst == "PIN":
                        netlist.port_nets[plain(pin)] = net
                        netlist.net_ports[net] = plain(pin)
                        continue
                    netlist.instances[plain(inst)][1][plain(pin)] = net
    # Port nets carry the port's name in this flow; a port that names another
    # net is taken through an alias.
    return netlist


def read_verilog(path, top):
    """A flat netlist of TOP; instances of other modules are flattened with '/'."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        modules[plain(name)] = parse_module(body)
    netlist = Netlist()
    top_module = modules[top]
    netlist.inputs.update(top_module["inputs"])
    netlist.outputs.update(top_module["outputs"])
    flatten(modules, top, "", {}, netlist)
    return netlist


def parse_module(body):
    module = {"ranges": {}, "inputs": set(), "outputs": set(), "instances": [], "aliases": [], "ports": {}}
    ranges = module["ranges"]
    for kind, width, names in re.findall(r"\b(input|output|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = plain(name.strip())
            if not name:
                continue
            bits = [name]
            if width:
                high, low = [int(v) for v in re.findall(r"\d+", width)]
                step = 1 if high >= low else -1
                bits = [f"{name}[{i}]" for i in range(high, low - step, -step)]
                ranges[name] = bits
            if kind == "input":
                module["inputs"].update(bits)
                module["ports"][name] = bits
            elif kind == "output":
                module["outputs"].update(bits)
                module["ports"][name] = bits

    def expand(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = []
            for part in split_top(expression[1:-1]):
                parts.extend(expand(part))
            return parts
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            name = plain(expression.split()[0])
            rest = expression[len(expression.split()[0]):].strip()
        else:
            match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(.*)", expression, flags=re.S)
            name, rest = match.group(1), match.group(2).strip()
        if not rest:
            return ranges.get(name, [name])
        bit = re.fullmatch(r"\[\s*(\d+)\s*\]", rest)
        if bit:
            return [f"{name}[{bit.group(1)}]"]
        part = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        if part:
            high, low = int(part.group(1)), int(part.group(2))
            step = 1 if high >= low else -1
            return [f"{name}[{i}]" for i in range(high, low - step, -step)]
        sys.exit(f"functional_patch: cannot read {expression!r}")

    module["expand"] = expand
    for lhs, rhs in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body, flags=re.S):
        module["aliases"] += list(zip(expand(lhs), expand(rhs)))
    for statement in body.split(";"):
        match = re.fullmatch(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*)\)\s*",
                             statement, flags=re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\\\S+|\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", connections):
            if net:
                pins[plain(pin).strip()] = expand(net)
        module["instances"].append((plain(master), plain(name), pins))
    return module


def flatten(modules, name, prefix, port_map, netlist):
    module = modules[name]

    def outer(net):
        if net.startswith("1'b"):
            return net
        if net in port_map:
            return port_map[net]
        return prefix + net

    for left, right in module["aliases"]:
        netlist.aliases[outer(left)] = outer(right)
    for master, inst, pins in module["instances"]:
        if master in modules:
            inner_map = {}
            for pin, bits in pins.items():
                port_bits = modules[master]["ports"][pin]
                for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                    inner_map[port_bit] = outer(bit)
            flatten(modules, master, prefix + inst + "/", inner_map, netlist)
            continue
        flat = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                flat[pin] = outer(bits[0])
            else:
                for index, bit in enumerate(bits):
                    flat[f"{pin}[{len(bits) - 1 - index}]"] = outer(bit)
        netlist.instances[prefix + inst] = (master, flat)


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


# SIMULATION


def source_vector(key):
    generator = numpy.random.default_rng(zlib.crc32(key.encode()))
    words = generator.integers(0, 2 ** 63, size=WORDS, dtype=numpy.uint64) * 2 + generator.integers(
        0, 2, size=WORDS, dtype=numpy.uint64)
    other = generator.integers(0, 2 ** 63, size=WORDS, dtype=numpy.uint64) * 2
    third = generator.integers(0, 2 ** 63, size=WORDS, dtype=numpy.uint64) * 2
    quarter = WORDS // 4
    # A quarter of the words mostly ones and a quarter mostly zeros, so that wide
    # decodes are exercised
    words[quarter:2 * quarter] |= other[quarter:2 * quarter] | third[quarter:2 * quarter]
    words[2 * quarter:3 * quarter] &= other[2 * quarter:3 * quarter] & third[2 * quarter:3 * quarter]
    return words


class Simulator:
    def __init__(self, netlist, cells, register_key):
        self.netlist = netlist
        self.cells = cells
        self.register_key = register_key
        self.values = {}
        self.zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.functions = {}

    def source(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return self.zero
        if net in ("1'b1", "1'h1"):
            return ~self.zero
        if net in netlist.aliases:
            return None
        port = netlist.net_ports.get(net, net)
        if port in netlist.inputs and net not in netlist.driver:
            return source_vector("port:" + port)
        driver = netlist.driver.get(net)
        if driver is None:
            return self.zero
        inst, pin = driver
        master = netlist.instances[inst][0]
        kind = self.cells[master]["kind"] if master in self.cells else "macro"
        if kind == "flop":
            return source_vector("reg:" + self.register_key(inst) + ":" + pin)
        if kind in ("macro", "state"):
            return source_vector("out:" + self.register_key(inst) + ":" + pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = self.source(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            if current in self.netlist.aliases:
                target = self.netlist.aliases[current]
                if target in self.values:
                    self.values[current] = self.values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[inst]
            function = self.cells[master]["outputs"][pin]
            names = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
            missing = [pins[name] for name in names if pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            self.values[current] = self.functions[key]({name: self.values[pins[name]] for name in names}, self.zero)
            stack.pop()
        return self.values[net]


def signature(vector):
    return vector.tobytes()


# PATCH


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="ranging_modem")
    parser.add_argument("--inserted", action="append", default=[],
                        help="ports that the layout adds or rewires (scan), left out of the comparison")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--site", action="append", required=True,
                        help="NAME=PATTERN: a site beside the layout registers that match PATTERN")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--long-wire", type=float, default=200.0, help="um between a patch net's pins")
    parser.add_argument("--buffer", default="sg13g2_buf_4")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--scan-map", default="sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = read_def(arguments.def_path)
    new = read_verilog(arguments.netlist, arguments.top)
    for netlist in (old, new):
        netlist.finish(cells)
    scan_map = dict(pair.split("=") for pair in arguments.scan_map.split(","))
    report = []

    def is_flop(netlist, inst):
        master = netlist.instances[inst][0]
        return master in cells and cells[master]["kind"] == "flop"

    old_sim = Simulator(old, cells, lambda inst: inst)
    new_sim = Simulator(new, cells, lambda inst: inst)

    # REGISTERS
    # Registers match by name. Next states are compared by random simulation of
    # both netlists, with registers, ports and macro outputs as free inputs; a
    # register that is new or whose next state differs gets the fan-in cone of
    # its pin copied from the new netlist, down to nets that the layout has.
    old_flops = {inst for inst in old.instances if is_flop(old, inst)}
    new_flops = {inst for inst in new.instances if is_flop(new, inst)}
    added_flops = sorted(new_flops - old_flops)
    gone_flops = sorted(old_flops - new_flops)
    if gone_flops:
        sys.exit(f"functional_patch: registers of the layout missing from the new netlist: {gone_flops[:10]}")
    changed_flops = []
    for inst in sorted(new_flops & old_flops):
        new_pins = new.instances[inst][1]
        old_pins = old.instances[inst][1]
        for pin in ("D", "RESET_B"):
            if pin not in new_pins:
                continue
            if signature(new_sim.value(new_pins[pin])) != signature(old_sim.value(old_pins[pin])):
                changed_flops.append((inst, pin))
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if signature(new_sim.value(new.port_net(port))) != signature(old_sim.value(old.port_net(port))):
            sys.exit(f"functional_patch: output {port} changes; only registers may change")
    for inst in sorted(i for i in new.instances if new.instances[i][0] not in cells
                       or cells[new.instances[i][0]]["kind"] == "macro"):
        for pin, net in new.instances[inst][1].items():
            if pin.split("[")[0] in cells.get(new.instances[inst][0], {"outputs": {}})["outputs"]:
                continue
            old_net = old.instances[inst][1].get(pin)
            if old_net is None or signature(new_sim.value(net)) != signature(old_sim.value(old_net)):
                sys.exit(f"functional_patch: macro input {inst}/{pin} changes")
    report.append(f"registers: {len(added_flops)} new, {len(changed_flops)} pins changed")
    report += [f"  new register {inst}" for inst in added_flops]
    report += [f"  changed {inst}/{pin}" for inst, pin in changed_flops]

    # CANDIDATE NETS OF THE LAYOUT
    # Every signal net of the layout by its simulated values, constants aside.
    # Nets of the clock tree are left out.
    zero_signature = signature(old_sim.zero)
    one_signature = signature(~old_sim.zero)
    candidates = collections.defaultdict(list)
    for net in old.driver:
        inst, pin = old.driver[net]
        master = old.instances[inst][0]
        if master not in cells or cells[master]["kind"] == "state" or net.startswith("clknet"):
            continue
        key = signature(old_sim.value(net))
        if key in (zero_signature, one_signature):
            continue
        candidates[key].append(net)
    for port in old.inputs:
        net = old.port_net(port)
        if net not in old.driver and port not in ("clk_core", "clk_fabric"):
            candidates[signature(old_sim.value(net))].append(net)

    # CONE COPY
    copies = {}          # new instance -> patch instance name
    new_nets = []
    net_map = {}         # new net -> layout net
    connections = []     # (instance, pin, net), all as plain names
    patch_cells = {}     # patch instance -> master
    reused = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}{kind}_{counter[0]}"

    def place_of(net):
        driver = old.driver.get(net)
        if driver and driver[0] in old.places:
            return old.places[driver[0]][:2]
        return None

    layout_nets = set(old.driver) | {old.port_net(port) for port in old.inputs}
    added_loads = collections.Counter()

    def room(net):
        return len(old.loads.get(net, [])) + added_loads[net] < arguments.max_fanout

    def map_net(net, sink_place):
        """The net that carries the new net's values, a layout net where one has them."""
        if net in net_map:
            return net_map[net]
        if net in new.aliases:
            mapped = map_net(new.aliases[net], sink_place)
            net_map[net] = mapped
            return mapped
        driver = new.driver.get(net)
        if driver is not None and driver[0] in added_flops:
            net_map[net] = flop_output(driver[0], driver[1])
            return net_map[net]
        master = new.instances[driver[0]][0] if driver else None
        if master not in ("sg13g2_tiehi", "sg13g2_tielo"):
            key = signature(new_sim.value(net))
            if candidates.get(key):
                best = min(candidates[key], key=lambda n: (not room(n), distance(place_of(n), sink_place)))
                net_map[net] = best
                reused[best] = net
                return best
        if driver is None:
            sys.exit(f"functional_patch: net {net} has no driver and no match in the layout")
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return None
        out = copy_driver(net, sink_place)
        net_map[net] = out
        return out

    def input_net(net, sink_place):
        """The net for one more load: a layout net with room for it, or a net of the patch."""
        while net in new.aliases:
            net = new.aliases[net]
        mapped = map_net(net, sink_place)
        if mapped is None:
            # One tie cell for each load, beside it
            inst, pin = new.driver[net]
            name = fresh("tie")
            patch_cells[name] = new.instances[inst][0]
            mapped = fresh("net")
            new_nets.append(mapped)
            connections.append((name, pin, mapped))
            return mapped
        if mapped in layout_nets and not room(mapped):
            key = signature(old_sim.value(mapped))
            spare = [other for other in candidates.get(key, []) if room(other)]
            if spare:
                mapped = min(spare, key=lambda other: distance(place_of(other), sink_place))
                reused[mapped] = net
            else:
                mapped = copy_driver(net, sink_place)
        if mapped in layout_nets:
            added_loads[mapped] += 1
        return mapped

    def copy_driver(net, sink_place):
        inst, pin = new.driver[net]
        master = new.instances[inst][0]
        if inst in copies:
            return copies[inst]["outputs"][pin]
        if master not in cells or cells[master]["kind"] != "logic":
            sys.exit(f"functional_patch: cone reaches {inst} ({master}) that the layout lacks")
        name = fresh("cell")
        copies[inst] = {"name": name, "outputs": {}}
        patch_cells[name] = master
        for out_pin in cells[master]["outputs"]:
            if out_pin in new.instances[inst][1]:
                out = fresh("net")
                new_nets.append(out)
                copies[inst]["outputs"][out_pin] = out
                connections.append((name, out_pin, out))
        for in_pin, in_net in new.instances[inst][1].items():
            if in_pin in cells[master]["outputs"]:
                continue
            connections.append((name, in_pin, input_net(in_net, sink_place)))
        return copies[inst]["outputs"][pin]

    flop_nets = {}

    def flop_output(inst, pin):
        if (inst, pin) not in flop_nets:
            out = fresh("net")
            new_nets.append(out)
            flop_nets[(inst, pin)] = out
        return flop_nets[(inst, pin)]

    def distance(a, b):
        if a is None or b is None:
            return float("inf") if a is None else 0
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Changed pins of layout registers. Where the layout's driver of the pin
    # is the same gate as the new netlist's and drives nothing else, the gate
    # stays and only its inputs are patched, down the cone.
    rewired = []
    kept_gates = []

    def patch_pin(inst, pin, new_net, old_net, place, depth):
        if signature(new_sim.value(new_net)) == signature(old_sim.value(old_net)):
            return
        new_driver = new.driver.get(new_net)
        old_driver = old.driver.get(old_net)
        if (depth < 6 and new_driver and old_driver and load_total[old_net] == 1 and old_net not in reused
                and new_driver[0] not in added_flops
                and new.instances[new_driver[0]][0] == old.instances[old_driver[0]][0]
                and cells.get(new.instances[new_driver[0]][0], {"kind": ""})["kind"] == "logic"
                and new_driver[1] == old_driver[1]):
            gate = old_driver[0]
            master = old.instances[gate][0]
            kept_gates.append(gate)
            # Its output changes, so no copy may reuse it
            key = signature(old_sim.value(old_net))
            if old_net in candidates.get(key, []):
                candidates[key].remove(old_net)
            for in_pin in sorted(cells[master]["inputs"]):
                patch_pin(gate, in_pin, new.instances[new_driver[0]][1][in_pin], old.instances[gate][1][in_pin],
                          old.places.get(gate, place)[:2], depth + 1)
            return
        target = input_net(new_net, place)
        rewired.append((inst, pin, old_net, target))
        connections.append((inst, pin, target))

    load_total = {net: len(loads) for net, loads in old.loads.items()}
    for inst, pin in changed_flops:
        patch_pin(inst, pin, new.instances[inst][1][pin], old.instances[inst][1][pin], old.places[inst][:2], 0)

    # New registers: scan flip-flops named as synthesis named them
    added_registers = {}
    for inst in added_flops:
        master, pins = new.instances[inst]
        if master not in scan_map:
            sys.exit(f"functional_patch: no scan flip-flop for {master}")
        added_registers[inst] = scan_map[master]
        patch_cells[inst] = scan_map[master]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                out = flop_output(inst, pin)
                connections.append((inst, pin, out))
                continue
            if pin == "CLK":
                continue
            connections.append((inst, pin, input_net(net, None)))

    # FANOUT
    for net in sorted(added_loads):
        if len(old.loads[net]) + added_loads[net] > arguments.max_fanout:
            sys.exit(f"functional_patch: {net} would drive {len(old.loads[net]) + added_loads[net]} loads")

    # DEAD GATES
    # A layout gate whose outputs drive nothing after the rewiring is removed,
    # and so in turn are its drivers.
    load_count = collections.Counter()
    for net, loads in old.loads.items():
        load_count[net] = len(loads)
    for inst, pin, old_net, target in rewired:
        if old_net != target:
            load_count[old_net] -= 1
    removed = []
    queue = [old_net for _, _, old_net, target in rewired if old_net != target]
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net in old.outputs or net in reused:
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        inst = driver[0]
        master, pins = old.instances[inst]
        if inst in removed or cells.get(master, {"kind": "macro"})["kind"] != "logic":
            continue
        if any(load_count[pins[out]] > 0 for out in cells[master]["outputs"] if out in pins):
            continue
        removed.append(inst)
        for pin, in_net in pins.items():
            if pin not in cells[master]["outputs"] and pin in cells[master]["inputs"]:
                load_count[in_net] -= 1
                queue.append(in_net)

    # SITES
    # Each new cell goes to one of the patch's sites: beside the layout
    # registers named by a site's pattern, at their centre. A new register
    # goes to the site of the registers that share its name's unit; other cells
    # go to the site nearest the mean of the pins they connect.
    sites = {}
    for entry in arguments.site:
        site, pattern = entry.split("=", 1)
        points = [old.places[inst][:2] for inst in old_flops if fnmatch.fnmatchcase(inst, pattern) and inst in old.places]
        if not points:
            sys.exit(f"functional_patch: site {site}: no register matches {pattern}")
        sites[site] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position = {}
    members = collections.defaultdict(list)
    for inst, pin, net in connections:
        members[net].append(inst)
    old_pins_of = collections.defaultdict(list)
    for net in set(n for _, _, n in connections):
        driver = old.driver.get(net)
        if driver and driver[0] in old.places:
            old_pins_of[net].append(old.places[driver[0]][:2])
        for inst, pin in old.loads.get(net, []):
            if inst in old.places and inst not in removed:
                old_pins_of[net].append(old.places[inst][:2])
    site_of = {}
    for inst in added_registers:
        unit = inst.split(".")[0] if "." in inst else inst
        unit_sites = [site for site, pattern in (e.split("=", 1) for e in arguments.site)
                      if pattern.split(".")[0] == unit]
        if len(unit_sites) == 1:
            site_of[inst] = unit_sites[0]
    for inst in patch_cells:
        position[inst] = sites[site_of[inst]] if inst in site_of else None
    for _ in range(30):
        for inst in patch_cells:
            if inst in site_of:
                continue
            points = []
            for _, _, net in (c for c in connections if c[0] == inst):
                points += old_pins_of[net]
                points += [position[m] for m in members[net] if m != inst and m in position and position[m]]
            if points:
                position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    # A gate that drives only one pin of a layout register goes beside that
    # register, and so does a gate that drives only such a gate.
    drives = collections.defaultdict(list)
    for inst, pin, net in connections:
        if inst in patch_cells and pin in cells[patch_cells[inst]]["outputs"]:
            drives[inst].append(net)
    loads_of = collections.defaultdict(list)
    for inst, pin, net in connections:
        if not (inst in patch_cells and pin in cells[patch_cells[inst]]["outputs"]):
            loads_of[net].append(inst)
    beside = {}
    for _ in range(3):
        for inst in patch_cells:
            if inst in site_of or inst in beside or inst in added_registers or len(drives[inst]) != 1:
                continue
            net = drives[inst][0]
            targets = loads_of[net] + [i for i, _ in old.loads.get(net, []) if i not in removed]
            if len(targets) != 1:
                continue
            target = targets[0]
            if target in patch_cells and target in beside:
                beside[inst] = beside[target]
            elif target not in patch_cells and target in old_flops and target in old.places:
                beside[inst] = old.places[target][:2]
    # Each remaining gate goes to the nearer site first; gates then move to the
    # site where fewer of their nets cross to the other site, counting a
    # layout net by its distance to the site, so that few wires join the two.
    free_gates = [inst for inst in patch_cells if inst not in site_of and inst not in beside]
    for inst in free_gates:
        if position[inst] is None:
            sys.exit(f"functional_patch: no connection places {inst}")
        site_of[inst] = min(sites, key=lambda site: distance(sites[site], position[inst]))
    span = max([distance(a, b) for a in sites.values() for b in sites.values()] + [1])
    nets_of = collections.defaultdict(set)
    for inst, pin, net in connections:
        nets_of[inst].add(net)

    def cost(inst, site):
        total = 0.0
        for net in nets_of[inst]:
            others = {site_of[m] for m in members[net] if m != inst and m in site_of and m not in beside}
            if others - {site}:
                total += 1
            if old_pins_of[net]:
                total += min(distance(sites[site], point) for point in old_pins_of[net]) / span
        return total

    for _ in range(20):
        moves = 0
        for inst in free_gates:
            best = min(sites, key=lambda site: (cost(inst, site), site != site_of[inst]))
            if best != site_of[inst]:
                site_of[inst] = best
                moves += 1
        if not moves:
            break
    for inst in patch_cells:
        if position[inst] is None:
            sys.exit(f"functional_patch: no connection places {inst}")
        if inst in beside:
            site_of[inst] = "beside " + min((f for f in old_flops if f in old.places),
                                            key=lambda f: distance(old.places[f][:2], beside[inst]))
            position[inst] = beside[inst]
            continue
        if inst not in site_of:
            site_of[inst] = min(sites, key=lambda site: distance(sites[site], position[inst]))
        position[inst] = sites[site_of[inst]]

    # CLOCK LEAVES
    # The new flip-flops of each site share a new leaf buffer, a copy of the
    # leaf that clocks the nearest layout flip-flop of the same clock, fed from
    # that leaf's input net where it has room for one more load.
    leaf_of = {}
    for inst in old_flops:
        clock_net = old.instances[inst][1].get("CLK")
        driver = old.driver.get(clock_net)
        if driver and inst in old.places:
            leaf_of[inst] = driver[0]

    def leaf_input(leaf):
        leaf_master, leaf_pins = old.instances[leaf]
        return [n for p, n in leaf_pins.items() if p in cells[leaf_master]["inputs"]][0]

    leaves = []
    scan = []
    for site in sites:
        group = [inst for inst in added_registers if site_of[inst] == site]
        if not group:
            continue
        for inst in group:
            if new.instances[inst][1]["CLK"] != arguments.clock:
                sys.exit(f"functional_patch: {inst} is not clocked by {arguments.clock}")
        same_clock = sorted((f for f in leaf_of if "_tmr_" not in f
                             and new.instances.get(f, ("", {}))[1].get("CLK") == arguments.clock),
                            key=lambda f: distance(old.places[f][:2], sites[site]))
        neighbour = next(f for f in same_clock if len(old.loads[leaf_input(leaf_of[f])]) < arguments.max_fanout)
        leaf = leaf_of[neighbour]
        name = fresh("clock_leaf")
        out = fresh("clock_net")
        new_nets.append(out)
        leaf_master = old.instances[leaf][0]
        patch_cells[name] = leaf_master
        position[name] = sites[site]
        site_of[name] = site
        connections.append((name, "A", leaf_input(leaf)))
        connections.append((name, "X", out))
        for inst in group:
            connections.append((inst, "CLK", out))
        leaves.append((name, site, leaf, leaf_master, leaf_input(leaf), len(old.loads[leaf_input(leaf)]) + 1, group))

        # SCAN CHAINS
        # The site's new flip-flops go in ahead of the nearest layout flip-flop
        # outside the triplicated copies, nearest first.
        anchor = same_clock[0]
        anchor_pins = old.instances[anchor][1]
        upstream = anchor_pins["SCD"]
        previous = upstream
        enables = [old.instances[f][1]["SCE"] for f in same_clock[:200]]
        for inst in sorted(group):
            enable = next(net for net in enables if room(net))
            added_loads[enable] += 1
            connections.append((inst, "SCD", previous))
            connections.append((inst, "SCE", enable))
            previous = flop_output(inst, "Q")
        connections.append((anchor, "SCD", previous))
        scan.append((anchor, upstream, sorted(group)))

    # LONG WIRES
    # A patch net that runs further than --long-wire between its pins gets a
    # stronger driver: the same gate at a larger drive where the library has one,
    # or else a buffer beside the driver.
    def pin_places(net):
        points = []
        for inst in members[net]:
            if inst in position:
                points.append(position[inst])
            elif inst in old.places:
                points.append(old.places[inst][:2])
        for inst, _ in old.loads.get(net, []):
            if inst in old.places and inst not in removed:
                points.append(old.places[inst][:2])
        return points

    members = collections.defaultdict(list)
    for inst, pin, net in connections:
        members[net].append(inst)
    strengthened = []
    for inst, pin, net in list(connections):
        if inst not in patch_cells or pin not in cells[patch_cells[inst]]["outputs"] or inst in added_registers:
            continue
        points = pin_places(net)
        if len(points) < 2 or net.startswith(arguments.prefix + "clock"):
            continue
        span_x = max(p[0] for p in points) - min(p[0] for p in points)
        span_y = max(p[1] for p in points) - min(p[1] for p in points)
        if span_x + span_y <= arguments.long_wire * 1000:
            continue
        master = patch_cells[inst]
        stronger = [master[:-1] + size for size in ("4", "2") if master.endswith("_1") and master[:-1] + size in cells]
        if stronger:
            patch_cells[inst] = stronger[0]
            strengthened.append(f"{inst} {master} -> {stronger[0]} ({(span_x + span_y) / 1000:.0f} um)")
            continue
        name = fresh("buffer")
        out = fresh("net")
        new_nets.append(out)
        patch_cells[name] = arguments.buffer
        position[name] = position[inst]
        site_of[name] = site_of[inst]
        for index, (load, load_pin, load_net) in enumerate(connections):
            if load_net == net and load != inst:
                connections[index] = (load, load_pin, out)
        connections.append((name, "A", net))
        connections.append((name, "X", out))
        strengthened.append(f"{inst} {master} buffered by {name} ({(span_x + span_y) / 1000:.0f} um)")

    # RESULT
    def def_name(name, nets=False):
        table = old.net_def_names if nets else old.def_names
        if name in table:
            return table[name]
        return name.replace("[", "\\[").replace("]", "\\]")

    def quoted(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Written by scripts/functional_patch.py; do not edit.\n")
        out.write("set patch_nets {\n")
        for net in new_nets:
            out.write(f"  {quoted(net)}\n")
        out.write("}\nset patch_cells {\n")
        for inst, master in patch_cells.items():
            x, y = position[inst]
            out.write(f"  {{{quoted(def_name(inst))} {master} {int(x)} {int(y)}}}\n")
        out.write("}\nset patch_connections {\n")
        for inst, pin, net in connections:
            out.write(f"  {{{quoted(def_name(inst))} {pin} {quoted(def_name(net, nets=True))}}}\n")
        out.write("}\nset patch_removed {\n")
        for inst in removed:
            out.write(f"  {quoted(def_name(inst))}\n")
        out.write("}\n")

    report.append(f"cells: {len(patch_cells)} added ({len(added_registers)} flip-flops, "
                  f"{len(leaves)} clock leaves, {len(copies)} copied gates, "
                  f"{sum(1 for c in patch_cells if c.startswith(arguments.prefix + 'tie'))} ties, "
                  f"{sum(1 for c in patch_cells if c.startswith(arguments.prefix + 'buffer'))} buffers), "
                  f"{len(removed)} removed; {len(reused)} layout nets reused")
    for inst, master in patch_cells.items():
        x, y = position[inst]
        report.append(f"  add {inst} {master} at site {site_of[inst]}")
    for inst in removed:
        report.append(f"  remove {inst} {old.instances[inst][0]}")
    for name, site, leaf, master, input_net, fanout, group in leaves:
        report.append(f"  clock leaf {name} ({master}) at site {site}, copy of {leaf}, on {input_net} "
                      f"(fanout {fanout}), clocks {len(group)}")
    for site, (x, y) in sites.items():
        report.append(f"  site {site} at ({x / 1000:.1f}, {y / 1000:.1f}) um: "
                      f"{sum(1 for c in patch_cells if site_of[c] == site)} cells")
    report.append(f"  beside layout registers: {sum(1 for c in patch_cells if site_of[c].startswith('beside'))} cells")
    crossing = [net for net in set(n for _, _, n in connections)
                if len({site_of[i] for i in members[net] if i in site_of and not site_of[i].startswith("beside")}) > 1]
    report.append(f"  nets between the sites: {len(crossing)} ({' '.join(sorted(crossing))})")
    report += [f"  long wire: {line}" for line in strengthened]
    for gate in kept_gates:
        report.append(f"  patched in place {gate} {old.instances[gate][0]}")
    for inst, pin, old_net, target in rewired:
        report.append(f"  rewire {inst}/{pin}: {old_net} -> {target}")
    for anchor, upstream, chain in scan:
        report.append(f"  scan: {upstream} -> {' -> '.join(chain)} -> {anchor}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:3] + [r for r in report if r.startswith("cells") or "clock leaf" in r or "scan:" in r]))


if __name__ == "__main__":
    main()
