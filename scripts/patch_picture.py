#!/usr/bin/env python3
"""Picture of a functional patch in the routed block: the whole die and a close view of each site."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import Canvas, Failure, add_wires, lef_sizes, read_def  # noqa: E402

INK = "#202020"
SRAM_FILL = "#9a9a9a"
CELL_FILL = "#dcdcdc"
PATCH_FILL = "#d7301f"
REGISTER_FILL = "#2b5489"
CLOCK_FILL = "#1a9850"
WIRE = "#f39c12"
ZOOM_GAP = 60.0


def read_patch(path):
    text = Path(path).read_text()
    cells = {}
    for name, master in re.findall(r"\{\{([^}]*)\}\s+(\S+)\s+-?\d+\s+-?\d+\}", text):
        cells[name.replace("\\", "")] = master
    nets = {net.replace("\\", "") for net in re.findall(r"\{\{[^}]*\}\s+\S+\s+\{([^}]*)\}\}", text)}
    if not cells or not nets:
        raise Failure(f"{path}: no cells or connections of a patch")
    return cells, nets


def net_wires(path, names):
    scale = None
    wires = defaultdict(list)
    inside = False
    entry = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
                continue
            elif line.startswith("END NETS"):
                break
            if not inside:
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1].replace("\\", "")
            if name in names:
                add_wires(text, scale, wires)
    return [segment for layer in wires.values() for segment in layer]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the patch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="data file of the patch")
    parser.add_argument("--report", required=True, help="report of the patch, which gives the sites' centres")
    parser.add_argument("--size", type=float, default=160.0, help="side of a close view in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        die, cells, _, _ = read_def(args.def_path, sizes)
        patch_cells, patch_nets = read_patch(args.patch)
        sites = re.findall(r"^  site (\S+) at \((-?[\d.]+), (-?[\d.]+)\) um", Path(args.report).read_text(), flags=re.M)
        if not sites:
            raise Failure(f"{args.report}: no sites")
        wires = net_wires(args.def_path, patch_nets)
    except (Failure, OSError) as error:
        sys.exit(f"patch_picture: {error}")
    placed = {name: (master, box) for name, master, box in cells}
    missing = [name for name in patch_cells if name not in placed]
    if missing:
        sys.exit(f"patch_picture: {len(missing)} patch cells are not in the DEF, such as {missing[0]}")
    if not wires:
        sys.exit("patch_picture: the patch nets have no routed wires in the DEF")

    canvas = Canvas()
    text_layer = canvas.layer(INK, width=0)
    outline_layer = canvas.layer(INK, hollow=True, width=1)
    clock_layer = canvas.layer(CLOCK_FILL, INK)
    register_layer = canvas.layer(REGISTER_FILL, INK)
    patch_layer = canvas.layer(PATCH_FILL, INK)
    wire_layer = canvas.layer(WIRE)
    sram_layer = canvas.layer(SRAM_FILL, INK)
    cell_layer = canvas.layer(CELL_FILL)

    width = die[2] - die[0]
    height = die[3] - die[1]

    def kind(name, master):
        if "clock" in name:
            return clock_layer
        if master.startswith("sg13g2_sdf"):
            return register_layer
        return patch_layer

    # WHOLE DIE
    # Patch cells are drawn 8 um wide so that they show at this scale
    for name, master, box in cells:
        if master.startswith("RM_"):
            canvas.box(sram_layer, box)
    for x0, y0, x1, y1 in wires:
        canvas.box(wire_layer, (min(x0, x1) - 1.5, min(y0, y1) - 1.5, max(x0, x1) + 1.5, max(y0, y1) + 1.5))
    for name, master in patch_cells.items():
        box = placed[name][1]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(kind(name, master), (cx - 4, cy - 4, cx + 4, cy + 4))
    canvas.box(outline_layer, die)
    canvas.text(text_layer, "Patch cells and the nets they touch", die[0], die[3] + 40, 52)

    # CLOSE VIEWS
    # Each is drawn to the right of the die at the height of the die's top,
    # scaled to a third of the die's height.
    scale = (height / 2 - ZOOM_GAP) / args.size
    for index, (label, x, y) in enumerate(sites):
        x, y = float(x), float(y)
        window = (x - args.size / 2, y - args.size / 2, x + args.size / 2, y + args.size / 2)
        left = die[2] + ZOOM_GAP
        bottom = die[3] - (index + 1) * (args.size * scale + ZOOM_GAP)
        place = db.DCplxTrans(scale, 0, False, left - window[0] * scale, bottom - window[1] * scale)

        def inside(box):
            return box[0] >= window[0] and box[2] <= window[2] and box[1] >= window[1] and box[3] <= window[3]

        for name, master, box in cells:
            if not inside(box) or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            if name in patch_cells:
                canvas.box(kind(name, master), box, place)
            else:
                canvas.box(cell_layer, box, place)
        for x0, y0, x1, y1 in wires:
            segment = (max(min(x0, x1), window[0]), max(min(y0, y1), window[1]),
                       min(max(x0, x1), window[2]), min(max(y0, y1), window[3]))
            if segment[0] <= segment[2] and segment[1] <= segment[3]:
                canvas.box(wire_layer, (segment[0] - 0.15, segment[1] - 0.15, segment[2] + 0.15, segment[3] + 0.15), place)
        canvas.box(outline_layer, window, place)
        canvas.text(text_layer, f"{label} ({args.size:.0f} um)", left, bottom + args.size * scale + 12, 44)
        canvas.box(outline_layer, window)
        canvas.text(text_layer, label, window[0], window[3] + 10, 44)

    # KEY
    key_y = die[1] - 110
    for offset, (layer, text) in enumerate([(patch_layer, "patch gate"), (register_layer, "new register"),
                                             (clock_layer, "new clock leaf"), (wire_layer, "touched net")]):
        x = die[0] + offset * 620
        canvas.box(layer, (x, key_y, x + 50, key_y + 50))
        canvas.text(text_layer, text, x + 70, key_y, 44)

    right = die[2] + ZOOM_GAP + args.size * scale
    canvas.save(args.out, args.width, (die[0] - 20, die[1] - 140, right + 20, die[3] + 120))


if __name__ == "__main__":
    main()
