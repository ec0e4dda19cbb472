"""Readers for the power scripts: Liberty, a flat netlist, the workload activity and the per-instance power."""

import math
import re
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", [])
    stack = [root]
    pending = []

    def statement(words):
        if not words:
            return
        if len(words) >= 3 and words[1] == ":":
            stack[-1].attributes[words[0]] = " ".join(words[2:]).strip('"')
        elif len(words) >= 3 and words[1] == "(" and words[-1] == ")":
            stack[-1].attributes[words[0]] = [word.strip('"') for word in words[2:-1] if word != ","]
        else:
            raise Failure(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")

    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            if len(pending) < 3 or pending[1] != "(" or pending[-1] != ")":
                raise Failure(f"{path}: cannot read the group head '{' '.join(pending)[:80]}'")
            group = Group(pending[0], [word.strip('"') for word in pending[2:-1] if word != ","])
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            statement(pending)
            pending = []
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
        elif token == ";":
            statement(pending)
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise Failure(f"{path}: the file ends inside a group")
    libraries = root.find("library")
    if not libraries:
        raise Failure(f"{path}: no library group")
    return libraries[0]


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def compile_function(text, cell):
    """Python expression of a Liberty function, on integers used as bit vectors."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{cell}: cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = set()

    # Precedence from the Liberty format: ' and ! first, then ^, then & (* or
    # juxtaposition), then | (+). Every operation is bracketed in the output.
    def primary(index):
        token = tokens[index] if index < len(tokens) else None
        if token == "!":
            code, index = primary(index + 1)
            code = f"(~{code})"
        elif token == "(":
            code, index = either(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Failure(f"{cell}: unbalanced brackets in '{text}'")
            index += 1
        elif token in ("0", "1"):
            code, index = ("0" if token == "0" else "(-1)"), index + 1
        elif token and re.match(r"[A-Za-z_]", token):
            names.add(token)
            code, index = token, index + 1
        else:
            raise Failure(f"{cell}: cannot read the function '{text}'")
        while index < len(tokens) and tokens[index] == "'":
            code, index = f"(~{code})", index + 1
        return code, index

    def exclusive(index):
        code, index = primary(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = primary(index + 1)
            code = f"({code}^{right})"
        return code, index

    def both(index):
        code, index = exclusive(index)
        while index < len(tokens) and (tokens[index] in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", tokens[index])):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = exclusive(index)
            code = f"({code}&{right})"
        return code, index

    def either(index):
        code, index = both(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = both(index + 1)
            code = f"({code}|{right})"
        return code, index

    code, index = either(0)
    if index != len(tokens):
        raise Failure(f"{cell}: cannot read the function '{text}'")
    return code, names


class Table:
    def __init__(self, group, cell):
        self.axes = []
        for key in ("index_1", "index_2"):
            if key in group.attributes:
                self.axes.append([float(value) for value in ",".join(group.attributes[key]).split(",")])
        try:
            rows = [[float(value) for value in row.split(",")] for row in group.attributes.get("values", [])]
        except ValueError:
            raise Failure(f"{cell}: cannot read a power table")
        if not rows or not rows[0]:
            raise Failure(f"{cell}: a power table without values")
        if len(self.axes) < 2:
            rows = [[value for row in rows for value in row]]
        shape = [len(axis) for axis in self.axes] or [1]
        if len(self.axes) == 2 and [len(rows), len(rows[0])] != shape or len(self.axes) < 2 and len(rows[0]) != shape[0]:
            raise Failure(f"{cell}: a power table of {len(rows)} rows does not fit its indices")
        self.values = rows

    def at(self, first, second=0.0):
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], first)
        column = [interpolate(self.axes[1], row, second) for row in self.values]
        return interpolate(self.axes[0], column, first)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < point:
        index += 1
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


class Pin:
    def __init__(self, group, cell):
        self.name = group.args[0]
        self.direction = group.attributes.get("direction", "")
        self.capacitance = float(group.attributes.get("capacitance", 0.0))
        self.clock = group.attributes.get("clock") == "true"
        self.nextstate_type = group.attributes.get("nextstate_type")
        self.function = group.attributes.get("function")
        self.power = []
        for power in group.find("internal_power"):
            tables = {}
            for edge in ("rise_power", "fall_power"):
                found = power.find(edge)
                if found:
                    tables[edge] = Table(found[0], cell)
            self.power.append((power.attributes.get("related_pin"), power.attributes.get("when"), tables))

    def energy(self, slew, load=0.0, related=None):
        """Energy of one transition, the mean of rise and fall summed over the pin's tables."""
        total = 0.0
        for related_pin, _, tables in self.power:
            if related is not None and related_pin not in (None, related):
                continue
            if tables:
                total += sum(table.at(slew, load) for table in tables.values()) / len(tables)
        return total


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {}
        for pin_group in group.find("pin"):
            pin = Pin(pin_group, self.name)
            self.pins[pin.name] = pin
        for bus in group.find("bus"):
            for pin_group in bus.find("pin"):
                pin = Pin(pin_group, self.name)
                self.pins[pin.name] = pin
        self.leakage = float(group.attributes.get("cell_leakage_power", 0.0))
        self.gate = "clock_gating_integrated_cell" in group.attributes
        flops = group.find("ff")
        self.register = bool(flops) and not self.gate
        self.outputs = [name for name, pin in self.pins.items() if pin.direction == "output"]
        self.inputs = [name for name, pin in self.pins.items() if pin.direction == "input"]
        self.clock_pin = self.data_pin = self.q_pin = None
        if self.register:
            state = flops[0].args[0]
            self.clock_pin = flops[0].attributes.get("clocked_on", "").strip("()! ")
            data = [name for name, pin in self.pins.items() if pin.nextstate_type == "data"]
            if not data and flops[0].attributes.get("next_state", "") in self.pins:
                data = [flops[0].attributes["next_state"]]
            state_outputs = [name for name in self.outputs if (self.pins[name].function or "").strip("() ") == state]
            if len(data) != 1 or len(state_outputs) != 1 or self.clock_pin not in self.pins:
                raise Failure(f"{self.name}: cannot tell the clock, data and output pins of the register")
            self.data_pin, self.q_pin = data[0], state_outputs[0]
        if self.gate:
            self.clock_pin = self._flagged(group, "clock_gate_clock_pin")
            self.enable_pin = self._flagged(group, "clock_gate_enable_pin")
            self.gated_pin = self._flagged(group, "clock_gate_out_pin")
            self.test_pin = self._flagged(group, "clock_gate_test_pin")
            if None in (self.clock_pin, self.enable_pin, self.gated_pin):
                raise Failure(f"{self.name}: cannot tell the clock, enable and gated clock pins of the gate")
        # Combinational outputs, as Python functions of the input pins
        self.logic = {}
        if not self.register and not self.gate:
            for name in self.outputs:
                function = self.pins[name].function
                if function is None:
                    self.logic = {}
                    break
                code, names = compile_function(function, self.name)
                if not names <= set(self.inputs):
                    self.logic = {}
                    break
                arguments = sorted(names)
                self.logic[name] = (eval(f"lambda {','.join(arguments)}: {code}"), arguments)

    @staticmethod
    def _flagged(group, flag):
        for pin_group in group.find("pin"):
            if pin_group.attributes.get(flag) == "true":
                return pin_group.args[0]
        return None

    def single_stage(self):
        """+1 for a buffer, -1 for an inverter, else 0."""
        if len(self.inputs) != 1 or len(self.logic) != 1:
            return 0
        function, _ = next(iter(self.logic.values()))
        low, high = function(0) & 1, function(-1) & 1
        return 1 if (low, high) == (0, 1) else -1 if (low, high) == (1, 0) else 0


class Library:
    def __init__(self, path):
        group = parse_liberty(read_text(path, "Liberty"), path)
        self.path = path
        self.cells = {}
        for cell_group in group.find("cell"):
            cell = Cell(cell_group)
            self.cells[cell.name] = cell
        if not self.cells:
            raise Failure(f"{path}: no cells")
        self.voltage = float(group.attributes.get("nom_voltage", "nan"))
        capacitance = group.attributes.get("capacitive_load_unit")
        leakage = group.attributes.get("leakage_power_unit", "")
        voltage = group.attributes.get("voltage_unit", "")
        scales = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
        try:
            self.farad = float(capacitance[0]) * scales[capacitance[1].lower()[:-1]]
            number, prefix = re.fullmatch(r"(\d+)\s*([fpnum]?)W", leakage).groups()
            self.watt = float(number) * scales[prefix]
            number, prefix = re.fullmatch(r"(\d+)\s*([fpnum]?)V", voltage).groups()
            self.volt = float(number) * scales[prefix]
        except (TypeError, AttributeError, KeyError, IndexError, ValueError):
            raise Failure(f"{path}: cannot read the capacitance, leakage or voltage unit")
        if math.isnan(self.voltage):
            raise Failure(f"{path}: no nom_voltage")
        # Internal power tables are energies in capacitance times voltage squared
        self.joule = self.farad * self.volt * self.volt

    def cell(self, name):
        if name not in self.cells:
            raise Failure(f"{self.path}: no cell {name}")
        return self.cells[name]


# NETLIST

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path, "netlist"), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise Failure(f"{path}: {len(modules)} modules, a flat netlist of one module is read")
        self.name, body = modules[0]
        body = body.split(";", 1)[1] if ";" in body else ""
        self.ports = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                for port in declaration.group(5).split(","):
                    port = plain(port)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{port}[{bit}]"] = declaration.group(1)
                    else:
                        self.ports[port] = declaration.group(1)
                continue
            if re.match(r"(wire|reg|supply[01]|tri)\b", statement):
                continue
            if re.match(r"assign\b", statement):
                raise Failure(f"{path}: an assign statement, which is not read: '{statement[:60]}'")
            found = INSTANCE.match(statement)
            if not found:
                raise Failure(f"{path}: cannot read the statement '{statement[:80]}'")
            kind, name = plain(found.group(1)), plain(found.group(2))
            pins = {}
            for pin, net in CONNECTION.findall(found.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if bit:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            if not pins and found.group(3).strip():
                raise Failure(f"{path}: cannot read the connections of {name}")
            self.instances[name] = (kind, pins)
        if not self.instances:
            raise Failure(f"{path}: no instances")

        # Drivers and loads, from the pin directions of the Liberty
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.instances.items():
            cell = library.cells.get(kind)
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1"):
                    continue
                # A macro's pins are taken as loads: its outputs drive no logic that is traced
                direction = cell.pins[pin].direction if cell and pin in cell.pins else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.library.cells.get(self.instances[name][0])

    def root(self, net):
        """Net ahead of a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, _ = self.drivers[net]
            cell = self.cell(name)
            stage = cell.single_stage() if cell else 0
            if not stage:
                break
            inverted ^= stage < 0
            net = self.instances[name][1][cell.inputs[0]]
        return net, inverted

    def clock_source(self, net):
        """First clock gate or port ahead of a clock pin, through the tree's buffers."""
        net, _ = self.root(net)
        driver = self.drivers.get(net)
        if driver and self.cell(driver[0]).gate:
            return driver[0]
        return net


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else None


def activity_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# ACTIVITY AND POWER

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    """Toggles a second and duty of every pin and port, from the activity file of the sign-off run."""
    activity = {}
    depth = 0
    for number, line in enumerate(read_text(path, "activity file").splitlines(), 1):
        stripped = line.strip()
        if depth:
            depth += stripped.count("{") - stripped.count("}")
            continue
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("foreach "):
            depth = stripped.count("{") - stripped.count("}")
            continue
        found = ACTIVITY.match(stripped)
        if not found:
            raise Failure(f"{path}:{number}: cannot read the line '{stripped[:80]}'")
        try:
            toggles, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read the figures of '{stripped[:80]}'")
        if toggles < 0 or not 0 <= duty <= 1:
            raise Failure(f"{path}:{number}: toggles {toggles} or duty {duty} out of range")
        activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (toggles, duty)
    if depth:
        raise Failure(f"{path}: the file ends inside a block")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    """Power of each instance: cell, internal, switching, leakage and total in watts."""
    lines = read_text(path, "power table").splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        raise Failure(f"{path}: the header is not {' '.join(INSTANCE_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, {len(INSTANCE_COLUMNS)} expected")
        try:
            figures = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read the figures of {fields[0]}")
        if not all(math.isfinite(figure) for figure in figures):
            raise Failure(f"{path}:{number}: a figure of {fields[0]} is not a number")
        power[fields[0]] = (fields[1], *figures)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def lookup(activity, key, what):
    if key not in activity:
        raise Failure(f"no activity for {key} ({what})")
    return activity[key]
