#!/usr/bin/env python3
"""Picture of a metal-only fix: the used spares and the nets routed for it, on the whole die and in close views."""

import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import Canvas, Failure, lef_sizes, read_def  # noqa: E402
from patch_picture import net_wires  # noqa: E402

INK = "#202020"
SRAM_FILL = "#9a9a9a"
ISLAND_FILL = "#c8c8c8"
CELL_FILL = "#e4e4e4"
WIRE = "#7b3294"
BAND_FILL = {"a": "#d7301f", "b": "#1a9850", "c": "#f39c12", "-": "#2b5489"}
ZOOM_GAP = 60.0


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "instance" not in rows[0] or "band" not in rows[0]:
        raise Failure(f"{path}: no spare table")
    return {row["instance"]: row["band"][-1] if row["band"] != "-" else "-" for row in rows}


def read_nets(path):
    names = [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise Failure(f"{path}: no nets")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the fix")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="table of the used spares")
    parser.add_argument("--nets", required=True, help="nets that the fix routed, one a line")
    parser.add_argument("--view", action="append", default=[], help="LABEL:X:Y centre of a close view, um")
    parser.add_argument("--size", type=float, default=240.0, help="side of a close view in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        die, cells, _, _ = read_def(args.def_path, sizes)
        used = read_table(args.spares)
        wires = net_wires(args.def_path, read_nets(args.nets))
        views = []
        for view in args.view:
            label, x, y = view.rsplit(":", 2)
            views.append((label, float(x), float(y)))
    except (Failure, OSError, ValueError) as error:
        sys.exit(f"metal_picture: {error}")
    placed = {name: box for name, master, box in cells}
    missing = [name for name in used if name not in placed]
    if missing:
        sys.exit(f"metal_picture: {len(missing)} used spares are not in the DEF, such as {missing[0]}")
    if not wires:
        sys.exit("metal_picture: the fix's nets have no routed wires in the DEF")

    canvas = Canvas()
    text_layer = canvas.layer(INK, width=0)
    outline_layer = canvas.layer(INK, hollow=True, width=1)
    band_layers = {band: canvas.layer(fill, INK) for band, fill in BAND_FILL.items()}
    wire_layer = canvas.layer(WIRE)
    sram_layer = canvas.layer(SRAM_FILL, INK)
    island_layer = canvas.layer(ISLAND_FILL)
    cell_layer = canvas.layer(CELL_FILL)

    # WHOLE DIE
    # Used spares are drawn 10 um wide so that they show at this scale
    for name, master, box in cells:
        if master.startswith("RM_"):
            canvas.box(sram_layer, box)
        elif name.startswith("spare_") and name not in used:
            canvas.box(island_layer, box)
    for x0, y0, x1, y1 in wires:
        canvas.box(wire_layer, (min(x0, x1) - 1.5, min(y0, y1) - 1.5, max(x0, x1) + 1.5, max(y0, y1) + 1.5))
    for name, band in used.items():
        box = placed[name]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(band_layers[band], (cx - 5, cy - 5, cx + 5, cy + 5))
    canvas.box(outline_layer, die)
    canvas.text(text_layer, "Used spares and the nets routed for them", die[0], die[3] + 40, 52)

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

        for name, master, box in cells:
            if not inside(box) or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            if name in used:
                canvas.box(band_layers[used[name]], box, place)
            elif name.startswith("spare_"):
                canvas.box(island_layer, box, place)
            else:
                canvas.box(cell_layer, box, place)
        for x0, y0, x1, y1 in wires:
            segment = (max(min(x0, x1), window[0]), max(min(y0, y1), window[1]),
                       min(max(x0, x1), window[2]), min(max(y0, y1), window[3]))
            if segment[0] <= segment[2] and segment[1] <= segment[3]:
                canvas.box(wire_layer, (segment[0] - 0.3, segment[1] - 0.3, segment[2] + 0.3, segment[3] + 0.3), place)
        canvas.box(outline_layer, window, place)
        canvas.text(text_layer, f"{label} ({args.size:.0f} um)", left, bottom + args.size * scale + 12, 44)
        canvas.box(outline_layer, window)
        canvas.text(text_layer, label, window[0], window[3] + 10, 44)

    # KEY
    key_y = die[1] - 110
    key = [(band_layers["a"], "copy a"), (band_layers["b"], "copy b"), (band_layers["c"], "copy c"),
           (band_layers["-"], "plain island"), (island_layer, "unused spare"), (wire_layer, "routed net")]
    for offset, (layer, text) in enumerate(key):
        x = die[0] + offset * 455
        canvas.box(layer, (x, key_y, x + 50, key_y + 50))
        canvas.text(text_layer, text, x + 70, key_y, 36)

    right = die[2] + (ZOOM_GAP + args.size * scale if views else 0)
    canvas.save(args.out, args.width, (die[0] - 20, die[1] - 140, right + 20, die[3] + 120))


if __name__ == "__main__":
    main()
