#!/usr/bin/env python3
"""Small picture of the routed block from its DEF: SRAMs, triplication copies and routing density."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy
import klayout.db as db
import klayout.lay as lay

TILE = 20.0                           # um, for both density maps
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)")
INSET_SCALE = 0.32                    # the cell-density panel beside the main one
INSET_GAP = 140.0
CHANNEL_LABELS = [("X1", 0.40, 0.845), ("X2", 0.59, 0.55), ("X3", 0.80, 0.19)]   # share of the die

# Colours
WIRE_RAMP = ["#ffffff", "#e3ecf6", "#c3d5ea", "#9dbadb", "#7299c6", "#4a76ab", "#2b5489"]
WIRE_STEPS = [0.05, 0.10, 0.20, 0.30, 0.40, 0.50]      # share of the Metal2 to Metal5 tracks
CELL_RAMP = ["#ffffff", "#f2eee4", "#e2d9c2", "#cdbf98", "#b09d66", "#8a7540"]
CELL_STEPS = [0.10, 0.30, 0.50, 0.70, 0.90]            # share of the tile covered by cells
COPY_COLOURS = {"a": "#d7301f", "b": "#1a9850", "c": "#f39c12"}
SRAM_FILL = "#9a9a9a"
INK = "#202020"
FRAME = "#00838f"


class Failure(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    die = None
    scale = None
    cells = []
    regions = {}
    wires = defaultdict(list)          # layer -> (x0, y0, x1, y1) in um
    part = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if part is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = tuple(v / scale for v in numbers[:4])
                elif re.match(r"(COMPONENTS|REGIONS|NETS) ", line):
                    part = line.split()[0]
                continue
            if line.startswith("END "):
                part = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if part == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, flags=re.S)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                if master not in sizes:
                    raise Failure(f"no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / scale, int(y) / scale
                cells.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
            elif part == "REGIONS":
                found = re.match(r"\s*-\s+(\S+)(.*?);", text, flags=re.S)
                numbers = [int(v) / scale for v in re.findall(r"-?\d+", found.group(2))]
                regions[found.group(1)] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
            elif part == "NETS":
                add_wires(text, scale, wires)
    if die is None or not cells:
        raise Failure("the DEF has no die area or components")
    if not wires:
        raise Failure("the DEF has no routed wires")
    return die, cells, regions, wires


def add_wires(text, scale, wires):
    for statement in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last and last != (x, y):
                    wires[layer].append((last[0] / scale, last[1] / scale, x / scale, y / scale))
                last = (x, y)
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                # A patch or a jump is no wire
                last = None
                index = tokens.index(")", index) + 1
            elif token.startswith("+") or token == ";":
                break
            else:
                index += 1          # a via or a style keyword


def tile_grid(die):
    columns = int(numpy.ceil((die[2] - die[0]) / TILE))
    rows = int(numpy.ceil((die[3] - die[1]) / TILE))
    return columns, rows


def wire_usage(die, wires):
    columns, rows = tile_grid(die)
    length = numpy.zeros((rows, columns))
    capacity = 0.0
    for layer in SIGNAL_LAYERS:
        capacity += TILE * TILE / TRACK_PITCH[layer]
        for x0, y0, x1, y1 in wires.get(layer, []):
            if y0 == y1:
                spread(length, die, min(x0, x1), max(x0, x1), y0, horizontal=True)
            elif x0 == x1:
                spread(length, die, min(y0, y1), max(y0, y1), x0, horizontal=False)
    return length / capacity


def spread(grid, die, low, high, across, horizontal):
    origin = die[0] if horizontal else die[1]
    other = die[1] if horizontal else die[0]
    fixed = min(int((across - other) // TILE), (grid.shape[0] if horizontal else grid.shape[1]) - 1)
    position = low
    while position < high:
        tile = int((position - origin) // TILE)
        end = min(high, origin + (tile + 1) * TILE)
        if horizontal:
            grid[fixed, min(tile, grid.shape[1] - 1)] += end - position
        else:
            grid[min(tile, grid.shape[0] - 1), fixed] += end - position
        position = end


def cell_cover(die, cells):
    columns, rows = tile_grid(die)
    cover = numpy.zeros((rows, columns))
    for name, master, (x0, y0, x1, y1) in cells:
        if master.startswith("RM_") or NOT_LOGIC.match(master):
            continue
        column, row = int((x0 - die[0]) // TILE), int((y0 - die[1]) // TILE)
        cover[min(row, rows - 1), min(column, columns - 1)] += (x1 - x0) * (y1 - y0)
    return cover / (TILE * TILE)


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = []                # (layer, fill, frame, hollow, width), top of the drawing first

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append((index, fill, frame or fill, hollow, width))
        return index

    def box(self, layer, box, transform=None):
        shape = db.DBox(*box)
        if transform:
            shape = shape.transformed(transform)
        self.top.shapes(layer).insert(shape)

    def text(self, layer, string, x, y, height, align="left"):
        text = db.DText(string, db.DTrans(x, y))
        text.size = height
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)

    def save(self, path, width, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        # Font 3 is a plain stroke font that scales with the text size
        view.set_config("text-font", "3")
        view.set_config("apply-text-trans", "true")
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for layer, fill, frame, hollow, line in reversed(self.styles):
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 1 if hollow else 0
            # Text layers get a width of 0, because with any other width the view marks
            # every text origin with a dot
            properties.width = line
            properties.transparent = False
            view.insert_layer(view.end_layers(), properties)
        box = db.DBox(*box)
        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(str(path), width, height, 0, 1, 0, box, False)
        return width, height


def ramp_key(canvas, layers, outline, ink, left, y, low, high):
    step = 560.0 / len(layers)
    for index, layer in enumerate(layers):
        x = left + index * step
        canvas.box(layer, (x, y, x + step, y + 50))
        canvas.box(outline, (x, y, x + step, y + 50))
    canvas.text(ink, low, left, y - 60, 40)
    canvas.text(ink, high, left + 560.0, y - 60, 40, "right")


def shade_index(value, steps):
    return int(numpy.searchsorted(steps, value, side="right"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        die, cells, regions, wires = read_def(args.def_path, sizes)
    except (Failure, OSError) as error:
        sys.exit(f"layout_picture: {error}")
    usage = wire_usage(die, wires)
    cover = cell_cover(die, cells)

    canvas = Canvas()

    # LAYERS, TOP OF THE DRAWING FIRST
    text_layer = canvas.layer(INK, width=0)
    label_layer = canvas.layer("#ffffff", width=0)
    frame_layer = canvas.layer(FRAME, hollow=True, width=2)
    outline_layer = canvas.layer(INK, hollow=True, width=1)
    sram_layer = canvas.layer(SRAM_FILL, INK)
    copy_layers = {letter: canvas.layer(colour) for letter, colour in COPY_COLOURS.items()}
    wire_layers = [canvas.layer(colour) for colour in WIRE_RAMP]
    cell_layers = [canvas.layer(colour) for colour in CELL_RAMP]

    width = die[2] - die[0]
    height = die[3] - die[1]
    inset = db.DCplxTrans(INSET_SCALE, 0, False, width + INSET_GAP, height * (1 - INSET_SCALE))

    # ROUTING DENSITY, MAIN PANEL
    rows, columns = usage.shape
    for row in range(rows):
        for column in range(columns):
            shade = shade_index(usage[row, column], WIRE_STEPS)
            if shade:
                x = die[0] + column * TILE
                y = die[1] + row * TILE
                canvas.box(wire_layers[shade], (x, y, min(x + TILE, die[2]), min(y + TILE, die[3])))

    # CELL DENSITY, INSET
    for row in range(rows):
        for column in range(columns):
            shade = shade_index(cover[row, column], CELL_STEPS)
            if shade:
                x = die[0] + column * TILE
                y = die[1] + row * TILE
                canvas.box(cell_layers[shade], (x, y, min(x + TILE, die[2]), min(y + TILE, die[3])), inset)

    # SRAMS, COPIES AND FRAME STAGES
    for name, master, box in cells:
        if master.startswith("RM_"):
            canvas.box(sram_layer, box)
            canvas.box(sram_layer, box, inset)
            label = name.split(".")[0]
            canvas.text(label_layer, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - 24, 48, "centre")
            continue
        found = re.search(r"_tmr_([abc])[./]", name)
        if found:
            canvas.box(copy_layers[found.group(1)], box)
    # each frame stage's registers, outlined together
    for pattern in ("u_frame.stage_one", "u_frame.frame_out"):
        boxes = [box for name, master, box in cells if name.startswith(pattern) and "sdf" in master]
        if boxes:
            canvas.box(frame_layer, (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                     max(b[2] for b in boxes), max(b[3] for b in boxes)))
    canvas.box(outline_layer, die)
    canvas.box(outline_layer, die, inset)

    # CHANNELS
    for label, x, y in CHANNEL_LABELS:
        canvas.text(text_layer, label, die[0] + x * width, die[1] + y * height, 56, "centre")

    # TITLES AND KEYS
    canvas.text(text_layer, "Routed wire per 20 um tile", die[0], die[3] + 40, 52)
    left = width + INSET_GAP
    canvas.text(text_layer, "Cell area", left, die[3] + 40, 52)
    key_y = height * (1 - INSET_SCALE) - 150
    ramp_key(canvas, cell_layers[1:], outline_layer, text_layer, left, key_y, "10%", "90%")
    key_y -= 230
    canvas.text(text_layer, "Wire, share of tracks", left, key_y + 80, 40)
    ramp_key(canvas, wire_layers[1:], outline_layer, text_layer, left, key_y, "5%", "50%")
    key_y -= 230
    canvas.text(text_layer, "Triplication copies", left, key_y + 80, 40)
    for index, (letter, layer) in enumerate(copy_layers.items()):
        x = left + index * 150
        canvas.box(layer, (x, key_y, x + 50, key_y + 50))
        canvas.text(text_layer, letter, x + 70, key_y, 50)
    key_y -= 150
    canvas.box(frame_layer, (left, key_y, left + 50, key_y + 50))
    canvas.text(text_layer, "Frame bus stages", left + 80, key_y, 40)

    # Texts have no extent of their own, so the picture's frame is given
    frame = (die[0] - 20.0, die[1] - 20.0, die[0] + width + INSET_GAP + 640.0, die[3] + 120.0)
    pixels = canvas.save(args.out, args.width, frame)
    print(f"layout_picture: {args.out}, {pixels[0]} x {pixels[1]} pixels, "
          f"wire usage mean {usage.mean():.1%}, highest tile {usage.max():.1%}")


if __name__ == "__main__":
    main()
