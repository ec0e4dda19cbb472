#!/usr/bin/env python3
"""Hold the placed modem and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN_HALO = 40.0
ORIENTATIONS = {"N": "R0", "FS": "MX"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
UTILIZATION = (0.45, 0.65)             # placed cells and macros over the core
CHAINS = 8
FABRIC_CHAIN = 7

SIDES = [
    ("west", ["sample_*", "epoch_strobe", "clk_core", "rst_core_n"]),
    ("east", ["link_*", "clk_fabric", "rst_fabric_n"]),
    ("north", ["frame_in*"]),
    ("south", ["frame_out*", "scan_*", "test_mode"]),
]


def read_lefs(paths):
    sizes, directions, classes = {}, defaultdict(dict), {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions, classes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(block):
    for item in re.split(r";\s*\n", block):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    # A settings file with the files that it includes beside itself, each in its
    # place; an include that names a build folder is left out
    lines = []
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        lines.append(read_settings(Path(path).parent / found.group(1)) if found else line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes, lef_directions, classes = read_lefs(args.lef)
    text = Path(args.def_file).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    plan = Path(args.plan).read_text()
    core = [float(v) for v in re.search(r"set plan_core \{([^}]*)\}", plan).group(1).split()]
    corridor_top = float(re.search(r"set plan_corridor_top (\S+)", plan).group(1))
    faults, notes = [], []

    # COMPONENTS
    cells = {}
    for item in statements(sections(text, "COMPONENTS")):
        words = item.split()
        name, master = unescape(words[0]), words[1]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place:
            faults.append(f"{name} is not placed")
            continue
        cells[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    macros = {n: c for n, c in cells.items() if classes.get(c[0]) == "BLOCK"}
    if len(macros) != 8:
        faults.append(f"{len(macros)} SRAMs placed, the floorplan has 8")

    # MACROS AND KEEP-OUTS
    blockages = []
    for item in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            sections(text, "BLOCKAGES")):
        if "+ SOFT" in item.group(0) or "+ PARTIAL" in item.group(0):
            continue
        blockages.append([int(v) / scale for v in item.groups()])
    strips = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        if orient not in ORIENTATIONS:
            faults.append(f"{name} has orientation {orient}, only R0 (N) and MX (FS) are allowed")
            continue
        width, height = sizes[master]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
        if ORIENTATIONS[orient] == "R0":
            strip = (x, max(core[1], y - PIN_HALO), x + width, y)
        else:
            strip = (x, y + height, x + width, min(core[3], y + height + PIN_HALO))
        if strip[3] - strip[1] > 1e-6:
            strips.append((name, strip))
            covered = any(b[0] <= strip[0] + 1e-3 and b[1] <= strip[1] + 1e-3 and
                          b[2] >= strip[2] - 1e-3 and b[3] >= strip[3] - 1e-3 for b in blockages)
            if not covered:
                faults.append(f"{name}: no {PIN_HALO:.0f} um keep-out along its pin edge")
    intruders = defaultdict(int)
    for name, (master, x, y, orient) in cells.items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for owner, strip in strips:
            if x < strip[2] - 1e-6 and x + width > strip[0] + 1e-6 and y < strip[3] - 1e-6 and y + height > strip[1] + 1e-6:
                intruders[owner] += 1
    for owner, count in sorted(intruders.items()):
        faults.append(f"{owner}: {count} cells inside the pin-edge keep-out")

    # UTILIZATION
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values()
               if c[0] in sizes and not c[0].startswith(("sg13g2_fill", "sg13g2_decap")))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION[0]:.0f} "
                      f"to {100 * UTILIZATION[1]:.0f}%")
    aspect = max(core[2] - core[0], core[3] - core[1]) / min(core[2] - core[0], core[3] - core[1])
    if aspect > 1.25 + 1e-6:
        faults.append(f"core aspect {aspect:.3f} over 1.25")

    # PIN SIDES
    ports = {}
    for item in statements(sections(text, "PINS")):
        name = unescape(item.split()[0])
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\w+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            layers = set(re.findall(r"\+ LAYER (\w+)", item))
            if layers - {"TopMetal1"}:
                faults.append(f"supply pin {name} on {', '.join(sorted(layers))}, not TopMetal1")
            continue
        if not place:
            faults.append(f"pin {name} is not placed")
            continue
        ports[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    for name, (x, y) in sorted(ports.items()):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((s for s, patterns in SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if wanted is None:
            faults.append(f"pin {name} has no side in the floorplan")
        elif side != wanted:
            faults.append(f"pin {name} is on the {side} side, the floorplan puts it {wanted}")
        elif name.startswith("frame_") and x < die[2] - corridor_top - 20.0:
            faults.append(f"pin {name} lies west of the frame corridor")

    # LAYERS
    settings = read_settings(args.config)
    layer = dict(re.findall(r"export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)", settings))
    if layer.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1] or layer.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        faults.append(f"signal layers {layer.get('MIN_ROUTING_LAYER')} to {layer.get('MAX_ROUTING_LAYER')}, "
                      f"not within Metal1 to Metal5")
    grid = Path(args.pdn).read_text()
    code = "\n".join(line.split("#")[0] for line in grid.splitlines())
    used = set(re.findall(r"-layer (\w+)", code)) | {w for group in re.findall(r"-layers \{([^}]*)\}", code)
                                                     for w in group.split()}
    if not used <= GRID_LAYERS | {"Metal4"} or "TopMetal2" in code:
        faults.append(f"grid settings use {', '.join(sorted(used - GRID_LAYERS))}")
    wires = [layer for layer, width in re.findall(r"(?:NEW|ROUTED|FIXED)\s+(\w+)\s+(\d+)", sections(text, "SPECIALNETS"))
             if width != "0"]
    if not wires:
        faults.append("the DEF has no supply grid")
    elif set(wires) - GRID_LAYERS:
        faults.append(f"supply wires on {', '.join(sorted(set(wires) - GRID_LAYERS))}")
    signal_wires = set(re.findall(r"(?:NEW|ROUTED|FIXED)\s+(\w+)\s", sections(text, "NETS")))
    if signal_wires - set(SIGNAL_LAYERS):
        faults.append(f"signal wires on {', '.join(sorted(signal_wires - set(SIGNAL_LAYERS)))}")

    # SCAN
    # Every flip-flop is a scan cell. Once stitched, each of the eight chains runs
    # from scan_in[k] to scan_out[k], and chain 7 holds the fabric clock's cells.
    registers = {n: c for n, c in cells.items() if re.match(r"sg13g2_(s?df|dl)", c[0])}
    plain = [n for n, c in registers.items() if not c[0].startswith("sg13g2_sdf")]
    if plain:
        faults.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    nets = {}
    for item in statements(sections(text, "NETS")):
        name = unescape(item.split()[0])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    driver_of, net_of = {}, {}
    for name, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                if pin.startswith(("scan_in", "clk_", "rst_")):
                    driver_of[name] = (inst, pin)
            elif lef_directions.get(cells.get(inst, ("",))[0], {}).get(pin) == "OUTPUT":
                driver_of[name] = (inst, pin)

    def clock_root(inst):
        seen = 0
        net = net_of.get((inst, "CLK"))
        while net and seen < 100:
            seen += 1
            source = driver_of.get(net)
            if not source:
                return None
            if source[0] == "PIN":
                return source[1]
            master = cells[source[0]][0]
            inputs = [p for p, d in lef_directions[master].items() if d == "INPUT"]
            pin = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            net = net_of.get((source[0], pin)) if pin else None
        return None

    stitched = any(inst != "PIN" for name, pins in nets.items() if any(p == ("PIN", "scan_out[0]") for p in pins)
                   for inst, pin in pins if pin == "Q")
    if not stitched:
        notes.append(f"scan: {len(registers) - len(plain)} scan cells, chains not stitched yet")
    else:
        loads = defaultdict(list)
        for name, pins in nets.items():
            for inst, pin in pins:
                if pin == "SCD":
                    loads[name].append(inst)
        on_chain = set()
        for k in range(CHAINS):
            inst_net = net_of.get(("PIN", f"scan_in[{k}]"))
            length, domains = 0, set()
            while inst_net and loads.get(inst_net):
                inst = loads[inst_net][0]
                if inst in on_chain:
                    faults.append(f"chain {k} loops at {inst}")
                    break
                on_chain.add(inst)
                length += 1
                domains.add(clock_root(inst))
                inst_net = net_of.get((inst, "Q"))
            ends = inst_net and any(p == ("PIN", f"scan_out[{k}]") for p in nets.get(inst_net, []))
            if not ends:
                faults.append(f"chain {k} does not reach scan_out[{k}]")
            wanted = {"clk_fabric"} if k == FABRIC_CHAIN else {"clk_core"}
            if domains != wanted:
                faults.append(f"chain {k} holds cells of {', '.join(sorted(map(str, domains)))}")
            notes.append(f"scan chain {k}: {length} cells")
        missing = set(registers) - on_chain
        if missing:
            faults.append(f"{len(missing)} scan cells on no chain, such as {sorted(missing)[0]}")

    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"aspect {aspect:.3f}, utilization {100 * utilization:.1f}%")
    print(f"{len(macros)} SRAMs, {len(cells) - len(macros)} cells, {len(ports)} pins")
    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: placement and settings meet the floorplan")


if __name__ == "__main__":
    main()
