#!/usr/bin/env python3
"""Checks of the block's abstract views against its netlist and its own timing."""

import argparse
import re
import sys

import klayout.db as kdb

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
CLOCKED_ARCS = ("setup_", "hold_", "recovery_", "removal_", "rising_edge", "falling_edge")


class CheckFailed(Exception):
    pass


# NETLIST PORTS
def netlist_ports(path, module):
    """Ports of one module as {bit name: direction}, in declaration order."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise CheckFailed(f"{path}: no module {module}")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not width:
                ports[name] = direction
                continue
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckFailed(f"{path}: module {module} declares no ports")
    return ports


def netlist_buses(path, module):
    """Port declarations as (direction, range or '', name) for the wrapper."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        raise CheckFailed(f"{path}: no module {module}")
    declarations = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declarations.append((direction, width.replace(" ", ""), name.strip()))
    return declarations


def write_wrapper(arguments):
    declarations = netlist_buses(arguments.netlist, arguments.module)
    lines = [f"module {arguments.top} ("]
    lines.append(",\n".join(f"  {direction} {width + ' ' if width else ''}{name}"
                            for direction, width, name in declarations))
    lines.append(");")
    lines.append(f"  {arguments.module} {arguments.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in declarations))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {arguments.top} with one {arguments.module}, {len(declarations)} port declarations")


# LEF
def read_lef(path):
    """The macros of a LEF file: size, pins with their shapes, and obstructions."""
    text = re.sub(r"#.*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    macros = {}
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    def shapes(end_word):
        nonlocal position
        found = []
        layer = None
        while position < len(tokens):
            word = tokens[position]
            if word == end_word:
                position += 1
                return found
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise CheckFailed(f"{path}: a rectangle without a layer")
                values = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
                found.append((layer, values))
            elif words[0] == "POLYGON":
                values = [float(value) for value in words[1:]]
                xs, ys = values[0::2], values[1::2]
                found.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
        raise CheckFailed(f"{path}: cut short inside a {end_word} group")

    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"class": None, "size": None, "pins": {}, "obstructions": []}
        macros[name] = macro
        while position < len(tokens):
            word = tokens[position]
            if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
                position += 2
                break
            if word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                while position < len(tokens):
                    if tokens[position] == "END" and tokens[position + 1] == pin_name:
                        position += 2
                        break
                    if tokens[position] == "PORT":
                        position += 1
                        pin["shapes"] += shapes("END")
                        continue
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                else:
                    raise CheckFailed(f"{path}: pin {pin_name} is cut short")
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                position += 1
                macro["obstructions"] += shapes("END")
            else:
                words = statement()
                if words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
        else:
            raise CheckFailed(f"{path}: macro {name} is cut short")
    return macros


def region(rectangles, grid=1000):
    found = kdb.Region()
    for left, bottom, right, top in rectangles:
        found.insert(kdb.Box(round(left * grid), round(bottom * grid), round(right * grid), round(top * grid)))
    found.merge()
    return found


def pin_side(rectangle, size):
    left, bottom, right, top = rectangle
    width, height = size
    sides = []
    if left <= 0:
        sides.append("west")
    if right >= width:
        sides.append("east")
    if bottom <= 0:
        sides.append("south")
    if top >= height:
        sides.append("north")
    return sides


def check_lef(arguments):
    ports = netlist_ports(arguments.netlist, arguments.module)
    macros = read_lef(arguments.lef)
    problems = []
    if arguments.module not in macros:
        raise CheckFailed(f"{arguments.lef}: no macro {arguments.module}")
    macro = macros[arguments.module]
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class']}, not BLOCK")
    if not macro["size"]:
        raise CheckFailed(f"{arguments.lef}: macro {arguments.module} has no size")
    width, height = macro["size"]
    print(f"lef: macro {arguments.module}, {width} x {height} um, {len(macro['pins'])} pins")

    # Signal pins
    pins = macro["pins"]
    sides = {}
    layers = {}
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"port {name} has no pin")
            continue
        if pin["direction"] != DIRECTIONS[direction]:
            problems.append(f"pin {name} is {pin['direction']}, the netlist has {direction}")
        shapes = [(layer, rectangle) for layer, rectangle in pin["shapes"]
                  if rectangle[2] > rectangle[0] and rectangle[3] > rectangle[1]]
        if not shapes:
            problems.append(f"pin {name} has no shape")
            continue
        for layer, rectangle in shapes:
            if layer not in arguments.signal_layers:
                problems.append(f"pin {name} has a shape on {layer}, outside the signal layers")
        pin_sides = {side for _, rectangle in shapes for side in pin_side(rectangle, macro["size"])}
        if not pin_sides:
            problems.append(f"pin {name} does not reach the block's edge")
            continue
        for side in pin_sides:
            sides[side] = sides.get(side, 0) + 1
        for layer, _ in shapes:
            layers[layer] = layers.get(layer, 0) + 1
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            problems.append(f"pin {name} is not a port of the netlist")
    print("lef: signal pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    print("lef: signal pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Supply pins
    for name, use in ((arguments.power, "POWER"), (arguments.ground, "GROUND")):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            problems.append(f"supply pin {name} has USE {pin['use']}, not {use}")
        straps = [rectangle for layer, rectangle in pin["shapes"] if layer == arguments.supply_layer]
        if not straps:
            problems.append(f"supply pin {name} has no shape on {arguments.supply_layer}")
        print(f"lef: {name} ({use}): {len(straps)} shapes on {arguments.supply_layer}")

    # Obstructions
    die = region([(0, 0, width, height)])
    for layer in arguments.blocked_layers:
        covered = region([rectangle for shape_layer, rectangle in macro["obstructions"] if shape_layer == layer])
        open_area = die - covered
        if covered.is_empty():
            problems.append(f"no obstruction on {layer}")
        elif not open_area.is_empty():
            box = open_area.bbox()
            problems.append(f"{layer} is open over {open_area.area() / 1e6:.2f} um2 of the block, "
                            f"within ({box.left / 1000}, {box.bottom / 1000}) ({box.right / 1000}, {box.top / 1000})")
        else:
            print(f"lef: {layer} blocked over the whole block")
    for layer in arguments.free_layers:
        used = [name for name, pin in pins.items() for shape_layer, _ in pin["shapes"] if shape_layer == layer]
        used += ["obstruction"] * sum(1 for shape_layer, _ in macro["obstructions"] if shape_layer == layer)
        if used:
            problems.append(f"{layer} is the chip's layer, but the block has shapes on it ({used[0]})")
        else:
            print(f"lef: {layer} left free for the chip")

    if problems:
        for problem in problems:
            print(f"lef: FAIL: {problem}")
        raise CheckFailed(f"{arguments.lef}: {len(problems)} problems")
    print(f"lef: PASS, every one of {len(ports)} ports has a pin")


# LIBERTY
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[A-Za-z0-9_.\-+!\[\]$/]+|[(){}:;,]')


def read_liberty(path):
    """A Liberty file as nested groups: {'type', 'names', 'attributes', 'groups'}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                words = []
                position += 1
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    words.append(value(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group["attributes"].setdefault(name, []).append(" ".join(words))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = {"type": name, "names": arguments, "attributes": {}, "groups": []}
                    group_body(child)
                    group["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group["attributes"].setdefault(name, []).append(" ".join(arguments))
            else:
                raise CheckFailed(f"{path}: cannot parse near '{name} {tokens[position]}'")
        raise CheckFailed(f"{path}: cut short, a group has no end")

    if len(tokens) < 5 or tokens[:2] != ["library", "("] or ")" not in tokens[:6]:
        raise CheckFailed(f"{path}: not a Liberty library")
    end = tokens.index(")")
    library = {"type": "library", "names": [value(token) for token in tokens[2:end]], "attributes": {}, "groups": []}
    if tokens[end + 1] != "{":
        raise CheckFailed(f"{path}: not a Liberty library")
    position = end + 2
    group_body(library)
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def attribute(group, name, default=None):
    values = group["attributes"].get(name)
    return values[-1] if values else default


def liberty_pins(library, cell):
    """Pins of a cell as {bit name: group}; a bus without bit groups takes its type's range."""
    types = {child["names"][0]: child for child in children(library, "type")}
    pins = {}
    for pin in children(cell, "pin"):
        for name in pin["names"]:
            pins[name] = pin
    for bus in children(cell, "bus"):
        bits = children(bus, "pin")
        if bits:
            for pin in bits:
                for name in pin["names"]:
                    pin.setdefault("bus", bus)
                    pins[name] = pin
            continue
        bus_type = types.get(attribute(bus, "bus_type"))
        if bus_type is None:
            raise CheckFailed(f"bus {bus['names'][0]} has no type")
        low, high = sorted((int(attribute(bus_type, "bit_from")), int(attribute(bus_type, "bit_to"))))
        for bit in range(low, high + 1):
            pins[f"{bus['names'][0]}[{bit}]"] = bus
    return pins


def pin_direction(pin):
    direction = attribute(pin, "direction")
    if direction is None and "bus" in pin:
        direction = attribute(pin["bus"], "direction")
    return direction


def largest_value(pin, timing_type):
    """Largest number in the tables of a pin's timing groups of one type, or None."""
    worst = None
    for timing in children(pin, "timing"):
        if attribute(timing, "timing_type") != timing_type:
            continue
        for table in timing["groups"]:
            for row in table["attributes"].get("values", []):
                for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", row):
                    worst = float(number) if worst is None else max(worst, float(number))
    return worst


def check_liberty(arguments):
    ports = netlist_ports(arguments.netlist, arguments.module)
    problems = []
    voltages = []
    clock_figures = []
    for path in arguments.liberty:
        try:
            library = read_liberty(path)
        except CheckFailed as failure:
            problems.append(str(failure))
            continue
        cells = [cell for cell in children(library, "cell") if arguments.module in cell["names"]]
        if len(cells) != 1:
            problems.append(f"{path}: {len(cells)} cells named {arguments.module}")
            continue
        cell = cells[0]
        pins = liberty_pins(library, cell)
        missing = [name for name in ports if name not in pins]
        extra = [name for name in pins if name not in ports]
        for name in missing:
            problems.append(f"{path}: port {name} has no pin")
        for name in extra:
            problems.append(f"{path}: pin {name} is not a port of the netlist")
        for name, direction in ports.items():
            if name in pins and pin_direction(pins[name]) != direction:
                problems.append(f"{path}: pin {name} is {pin_direction(pins[name])}, the netlist has {direction}")
        clocks = [name for name, pin in pins.items() if attribute(pin, "clock") == "true"]
        if not clocks:
            problems.append(f"{path}: no clock pin")
        for name in arguments.clock:
            if name not in clocks:
                problems.append(f"{path}: {name} is not a clock pin")

        # Arcs
        arcs = 0
        quiet = []
        for name, pin in pins.items():
            timings = children(pin, "timing")
            if not timings and name not in clocks:
                quiet.append(name)
            for timing in timings:
                arcs += 1
                related = attribute(timing, "related_pin")
                kind = attribute(timing, "timing_type", "combinational")
                if kind.endswith("clock_tree_path"):
                    continue
                if related is None or related not in pins:
                    problems.append(f"{path}: an arc of {name} ({kind}) is related to {related}, no pin of the cell")
                elif kind.startswith(CLOCKED_ARCS) and related not in clocks:
                    problems.append(f"{path}: the {kind} arc of {name} is related to {related}, not a clock pin")
        for supply, kind in ((arguments.power, "primary_power"), (arguments.ground, "primary_ground")):
            groups = [group for group in children(cell, "pg_pin") if supply in group["names"]]
            if not groups or attribute(groups[0], "pg_type") != kind:
                problems.append(f"{path}: no {kind} pg_pin {supply}")
        voltage = float(attribute(library, "nom_voltage", "nan"))
        voltages.append((path, voltage))
        figures = {(name, kind): largest_value(pins[name], kind) for name in arguments.clock if name in pins
                   for kind in ("max_clock_tree_path", "minimum_period")}
        clock_figures.append((path, figures))
        print(f"liberty: {path}: {len(pins)} pins, clocks {' '.join(clocks)}, {arcs} timing groups, "
              f"{len(quiet)} ports without arcs{' (' + ' '.join(quiet[:8]) + ')' if quiet else ''}, {voltage} V, "
              + ", ".join(f"{name} {kind} {value} ns" for (name, kind), value in figures.items()))

    # Corners in the order given, slowest first. With several corners in one
    # session a model can take the slow corner's figures into a faster one.
    if arguments.corner_order and len(clock_figures) > 1:
        for (slower, slow_figures), (faster, fast_figures) in zip(clock_figures, clock_figures[1:]):
            for (name, kind), slow_value in slow_figures.items():
                fast_value = fast_figures.get((name, kind))
                if slow_value is None or fast_value is None:
                    problems.append(f"{slower} or {faster}: no {kind} of {name} to compare")
                elif not fast_value < slow_value:
                    problems.append(f"{faster}: {kind} of {name}, {fast_value} ns, is not below {slow_value} ns of {slower}")
        for (slower, slow_voltage), (faster, fast_voltage) in zip(voltages, voltages[1:]):
            if not fast_voltage > slow_voltage:
                problems.append(f"{faster}: {fast_voltage} V is not above {slow_voltage} V of {slower}")

    if problems:
        for problem in problems:
            print(f"liberty: FAIL: {problem}")
        raise CheckFailed(f"{len(problems)} problems in the Liberty views")
    print(f"liberty: PASS, every file has the {len(ports)} ports and the clock pins {' '.join(arguments.clock)}")


# PORT TIMING
def read_slacks(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise CheckFailed(f"{path}:{number}: cannot read '{line.strip()}'")
        kind, start_clock, end_clock, slack, start, end = words
        figures[(kind, start_clock, end_clock)] = (float(slack), start, end)
    if not figures:
        raise CheckFailed(f"{path}: no port paths")
    return figures


def check_timing(arguments):
    block = read_slacks(arguments.block)
    abstract = read_slacks(arguments.abstract)
    problems = []
    print(f"timing: {arguments.corner}: block {arguments.block}, abstract {arguments.abstract}, "
          f"tolerance {arguments.tolerance} ns")
    print(f"  {'path':<34} {'block':>9} {'abstract':>9} {'difference':>10}")
    for key in sorted(set(block) | set(abstract)):
        label = f"{key[0]} {key[1]} to {key[2]}"
        block_slack = block.get(key, (None,))[0]
        abstract_slack = abstract.get(key, (None,))[0]
        shown = [f"{value:9.4f}" if value is not None else f"{'none':>9}" for value in (block_slack, abstract_slack)]
        if "unclocked" in key:
            print(f"  {label:<34} {shown[0]} {shown[1]} {'':>10}  not compared: a bound without a clock, see reset_recovery")
            continue
        if block_slack is None or abstract_slack is None:
            print(f"  {label:<34} {shown[0]} {shown[1]} {'':>10}  FAIL")
            problems.append(f"{label} is timed only {'in the block' if abstract_slack is None else 'through the abstract'}")
            continue
        difference = abstract_slack - block_slack
        verdict = "" if abs(difference) <= arguments.tolerance else "  FAIL"
        print(f"  {label:<34} {shown[0]} {shown[1]} {difference:+10.4f}{verdict}")
        if verdict:
            problems.append(f"{label}: {difference:+.4f} ns beyond {arguments.tolerance} ns "
                            f"(block {block[key][1]} to {block[key][2]})")
    if problems:
        for problem in problems:
            print(f"timing: FAIL: {problem}")
        raise CheckFailed(f"{arguments.corner}: the abstract does not time the ports as the block does")
    print(f"timing: {arguments.corner}: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a top with one instance of the block and every port wired out")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--instance", required=True)
    wrapper.add_argument("-o", "--output", required=True)

    lef = commands.add_parser("lef", help="pins, supply pins and obstructions of the LEF")
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--module", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--signal-layers", nargs="+", required=True)
    lef.add_argument("--blocked-layers", nargs="+", required=True)
    lef.add_argument("--free-layers", nargs="*", default=[])
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--power", default="VDD")
    lef.add_argument("--ground", default="VSS")

    liberty = commands.add_parser("liberty", help="pins, clock pins and arcs of the Liberty files")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--module", required=True)
    liberty.add_argument("--liberty", nargs="+", required=True)
    liberty.add_argument("--clock", nargs="+", required=True)
    liberty.add_argument("--power", default="VDD")
    liberty.add_argument("--ground", default="VSS")
    liberty.add_argument("--corner-order", action="store_true",
                         help="the files go from the slowest corner to the fastest")

    timing = commands.add_parser("timing", help="port slacks through the abstract against the block's own")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--block", required=True)
    timing.add_argument("--abstract", required=True)
    timing.add_argument("--tolerance", type=float, required=True)

    arguments = parser.parse_args()
    try:
        {"wrapper": write_wrapper, "lef": check_lef, "liberty": check_liberty, "timing": check_timing}[
            arguments.command](arguments)
    except (CheckFailed, OSError, ValueError) as failure:
        print(f"{arguments.command}: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
