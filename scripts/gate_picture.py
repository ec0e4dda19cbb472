#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import COPY_COLOURS, INK, SRAM_FILL, Canvas, Failure, lef_sizes, read_def  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
REGISTER = re.compile(r"sg13g2_s?df")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
TREE_OUTPUT = {"buf": "X", "inv": "Y"}
UNIT_GATE = re.compile(r"^(u_\w+)_gate\.u_cell$")
COPY_GATE = re.compile(r"_tmr_([abc])/g_bank\[\d+\]\.u_bank_gate\.u_cell$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

INFERRED_FILL = "#2b5489"
UNIT_FILL = "#000000"
REGISTER_FILL = {"none": "#cfcfcf", "unit": "#c9b3d9", "inferred": "#9ecae1",
                 "a": "#f4a582", "b": "#a6dba0", "c": "#fdd49e"}
GATE_MARK = 6.0                         # half side of a gate's mark, um
UNIT_MARK = 16.0
REGISTER_MARK = 2.5
ZOOM_GAP = 60.0


def read_connections(path):
    pins = defaultdict(list)             # net -> [(instance, pin)]
    nets = {}                            # (instance, pin) -> net
    inside = False
    entry = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            head = re.match(r"\s*-\s+(\S+)", text)
            if not head:
                continue
            net = head.group(1).replace("\\", "")
            # Only the connections before the first '+' count, since the wiring follows it
            for instance, pin in CONNECTION.findall(text.split("+", 1)[0]):
                if instance == "PIN":
                    continue
                instance = instance.replace("\\", "")
                pins[net].append((instance, pin))
                nets[(instance, pin)] = net
    if not pins:
        raise Failure(f"{path} has no NETS section")
    return pins, nets


def gate_kind(name):
    if UNIT_GATE.match(name):
        return "unit"
    found = COPY_GATE.search(name)
    if found:
        return found.group(1)
    return "inferred"


def gated_registers(gate, masters, pins, nets):
    registers = []
    net = nets.get((gate, "GCLK"))
    if net is None:
        raise Failure(f"gate {gate} has no net on GCLK")
    waiting = [net]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in pins[net]:
            master = masters.get(instance, "")
            tree = TREE_CELL.match(master)
            if tree and pin == "A":
                output = nets.get((instance, TREE_OUTPUT[tree.group(1)]))
                if output:
                    waiting.append(output)
            elif REGISTER.match(master) and pin == "CLK" and not instance.startswith("spare_"):
                registers.append(instance)
    return registers


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser(description="Picture of the clock gates of a routed layout and the registers behind them")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--view", action="append", default=[], help="LABEL:X:Y centre of a close view, um")
    parser.add_argument("--size", type=float, default=360.0, help="side of a close view in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        die, cells, _, _ = read_def(args.def_path, sizes)
        pins, nets = read_connections(args.def_path)
        views = []
        for view in args.view:
            label, x, y = view.rsplit(":", 2)
            views.append((label, float(x), float(y)))
    except (Failure, OSError, ValueError) as error:
        sys.exit(f"gate_picture: {error}")
    masters = {name: master for name, master, box in cells}
    placed = {name: box for name, master, box in cells}
    gates = sorted(name for name, master in masters.items() if master == GATE_CELL)
    if not gates:
        sys.exit(f"gate_picture: no {GATE_CELL} in the DEF")

    # REGISTERS BY THEIR NEAREST GATE
    behind = {}
    kinds = {gate: gate_kind(gate) for gate in gates}
    try:
        for gate in gates:
            for register in gated_registers(gate, masters, pins, nets):
                behind[register] = kinds[gate]
    except Failure as error:
        sys.exit(f"gate_picture: {error}")
    registers = [name for name, master in masters.items() if REGISTER.match(master) and not name.startswith("spare_")]
    counts = defaultdict(int)
    for kind in kinds.values():
        counts["copy" if kind in "abc" else kind] += 1
    gated = sum(1 for name in registers if name in behind)

    canvas = Canvas()
    text_layer = canvas.layer(INK, width=0)
    outline_layer = canvas.layer(INK, hollow=True, width=1)
    unit_layer = canvas.layer(UNIT_FILL, INK)
    inferred_layer = canvas.layer(INFERRED_FILL, INK)
    copy_layers = {letter: canvas.layer(colour, INK) for letter, colour in COPY_COLOURS.items()}
    register_layers = {kind: canvas.layer(colour) for kind, colour in REGISTER_FILL.items()}
    sram_layer = canvas.layer(SRAM_FILL, INK)

    def gate_layer(kind):
        return unit_layer if kind == "unit" else inferred_layer if kind == "inferred" else copy_layers[kind]

    # WHOLE DIE
    for name, master, box in cells:
        if master.startswith("RM_"):
            canvas.box(sram_layer, box)
    for name in registers:
        x, y = centre(placed[name])
        layer = register_layers[behind.get(name, "none")]
        canvas.box(layer, (x - REGISTER_MARK, y - REGISTER_MARK, x + REGISTER_MARK, y + REGISTER_MARK))
    for gate, kind in kinds.items():
        x, y = centre(placed[gate])
        half = UNIT_MARK if kind == "unit" else GATE_MARK
        canvas.box(gate_layer(kind), (x - half, y - half, x + half, y + half))
        unit = UNIT_GATE.match(gate)
        if unit:
            canvas.text(text_layer, unit.group(1), x + half + 8, y - 14, 30)
    canvas.box(outline_layer, die)
    canvas.text(text_layer, f"Clock gates: {counts['unit']} unit, {counts['copy']} copy, {counts['inferred']} inferred; "
                f"{gated:,} of {len(registers):,} registers behind a gate", die[0], die[3] + 40, 40)

    # CLOSE VIEWS
    height = die[3] - die[1]
    scale = (height / max(len(views), 2) - ZOOM_GAP) / args.size
    for index, (label, x, y) in enumerate(views):
        window = (x - args.size / 2, y - args.size / 2, x + args.size / 2, y + args.size / 2)
        left = die[2] + ZOOM_GAP
        bottom = die[3] - (index + 1) * (args.size * scale + ZOOM_GAP)
        place = db.DCplxTrans(scale, 0, False, left - window[0] * scale, bottom - window[1] * scale)

        def inside(box):
            return box[0] >= window[0] and box[2] <= window[2] and box[1] >= window[1] and box[3] <= window[3]

        for name in registers:
            if inside(placed[name]):
                canvas.box(register_layers[behind.get(name, "none")], placed[name], place)
        for gate, kind in kinds.items():
            if inside(placed[gate]):
                gx, gy = centre(placed[gate])
                half = 2 * GATE_MARK / 3
                canvas.box(gate_layer(kind), (gx - half, gy - half, gx + half, gy + half), place)
        canvas.box(outline_layer, window, place)
        canvas.text(text_layer, f"{label} ({args.size:.0f} um)", left, bottom + args.size * scale + 12, 36)
        canvas.box(outline_layer, window)
        canvas.text(text_layer, label, window[0], window[3] + 10, 36)

    # KEY
    key = [(unit_layer, "unit gate"), (inferred_layer, "inferred gate")] + \
        [(copy_layers[letter], f"copy {letter} gate") for letter in "abc"]
    key_registers = [(register_layers["none"], "ungated"), (register_layers["unit"], "unit gate only"),
                     (register_layers["inferred"], "inferred gate")] + \
        [(register_layers[letter], f"copy {letter} gate") for letter in "abc"]
    for row, (title, entries) in enumerate((("Gates", key), ("Registers", key_registers))):
        key_y = die[1] - 100 - row * 80
        canvas.text(text_layer, title, die[0], key_y, 30)
        for offset, (layer, text) in enumerate(entries):
            x = die[0] + 240 + offset * 420
            canvas.box(layer, (x, key_y, x + 40, key_y + 40))
            canvas.text(text_layer, text, x + 55, key_y, 30)

    right = die[2] + (ZOOM_GAP + args.size * scale if views else 0)
    canvas.save(args.out, args.width, (die[0] - 20, die[1] - 210, max(right, die[0] + 2780) + 20, die[3] + 110))
    print(f"gate_picture: {args.out}, {len(gates)} gates, {gated} of {len(registers)} registers behind a gate")


if __name__ == "__main__":
    main()
