#!/usr/bin/env python3
"""Picture of the spare-cell islands over the die, with the copies' bands and the SRAMs."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import COPY_COLOURS, INK, SRAM_FILL, Canvas, Failure, lef_sizes, read_def  # noqa: E402

PLAIN_FILL = "#2b5489"
FAR_FILL = "#000000"
BAND_FILL = {"a": "#f6d5d0", "b": "#d2ecdc", "c": "#fde7c4"}
ISLAND = re.compile(r"spare_(i\d+)([abc]?)_")
MARK = 7.0                              # half side of an island's mark, um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--coverage", help="report of the spare coverage check, whose registers beyond the limit are marked")
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        die, cells, regions, _ = read_def(args.def_path, sizes)
    except (Failure, OSError) as error:
        sys.exit(f"spare_picture: {error}")
    islands = defaultdict(list)
    for name, master, box in cells:
        found = ISLAND.match(name)
        if found:
            islands[(found.group(1), found.group(2))].append(box)
    if not islands:
        sys.exit("spare_picture: no spare cells in the DEF")
    far = []
    if args.coverage:
        placed = {name: box for name, _, box in cells}
        text = Path(args.coverage).read_text()
        table = text.split("\nWorst ", 1)
        if len(table) != 2:
            sys.exit(f"spare_picture: {args.coverage} has no table of the worst registers")
        for distance, name in re.findall(r"^\s+([\d.]+)\s+\S+\s+\S+\s+(\S+)$", table[1], flags=re.M):
            if float(distance) > args.limit:
                plain_name = name.replace("\\", "")
                if plain_name not in placed:
                    sys.exit(f"spare_picture: {name} of the coverage report is not in the DEF")
                far.append(placed[plain_name])

    canvas = Canvas()
    text_layer = canvas.layer(INK, width=0)
    outline_layer = canvas.layer(INK, hollow=True, width=1)
    far_layer = canvas.layer(FAR_FILL, INK)
    plain_layer = canvas.layer(PLAIN_FILL, INK)
    copy_layers = {letter: canvas.layer(colour, INK) for letter, colour in COPY_COLOURS.items()}
    band_layers = {letter: canvas.layer(colour) for letter, colour in BAND_FILL.items()}
    sram_layer = canvas.layer(SRAM_FILL, INK)

    # DIE
    for name, master, box in cells:
        if master.startswith("RM_"):
            canvas.box(sram_layer, box)
    for name, boxes in regions.items():
        letter = name[-1]
        for box in boxes:
            canvas.box(band_layers[letter], box)
    for (island, letter), boxes in islands.items():
        cx = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        cy = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        layer = copy_layers[letter] if letter else plain_layer
        canvas.box(layer, (cx - MARK, cy - MARK, cx + MARK, cy + MARK))
    for box in far:
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(far_layer, (cx - 4, cy - 4, cx + 4, cy + 4))
    canvas.box(outline_layer, die)
    plain = sum(1 for _, letter in islands if not letter)
    canvas.text(text_layer, f"Spare-cell islands: {plain} plain, {len(islands) - plain} in the copies' bands",
                die[0], die[3] + 40, 40)

    # KEY
    key_y = die[1] - 110
    entries = [(plain_layer, "plain island")] + [(copy_layers[l], f"copy {l} island") for l in "abc"]
    if far:
        entries.append((far_layer, f"register > {args.limit:.0f} um"))
    for offset, (layer, text) in enumerate(entries):
        x = die[0] + offset * 350
        canvas.box(layer, (x, key_y, x + 40, key_y + 40))
        canvas.text(text_layer, text, x + 50, key_y, 26)
    canvas.save(args.out, args.width, (die[0] - 20, die[1] - 140, die[2] + 20, die[3] + 120))


if __name__ == "__main__":
    main()
