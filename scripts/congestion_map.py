#!/usr/bin/env python3
"""Draw the global router's congestion report over the outline, SRAMs and placement blockages as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path


def read_report(path):
    edges = []
    kind = None
    usage = capacity = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            kind = "H" if "Horizontal" in line else "V"
        elif line.startswith("comment:"):
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if not found:
                sys.exit(f"congestion_map: unreadable line: {line}")
            capacity, usage = int(found.group(1)), int(found.group(2))
        elif line.startswith("bbox"):
            found = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not found or capacity is None:
                sys.exit(f"congestion_map: unreadable line: {line}")
            box = tuple(float(v) for v in found.groups())
            edges.append((kind, box, usage - capacity))
            usage = capacity = None
        elif line.startswith("srcs:"):
            continue
        elif line:
            sys.exit(f"congestion_map: unreadable line: {line}")
    return edges


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def macro_boxes(def_path, lef_paths, units):
    sizes = {}
    for lef in lef_paths:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    boxes = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in Path(def_path).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(2) in sizes:
            w, h = sizes[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            boxes.append((x, y, x + w, y + h))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    edges = read_report(args.report)
    units, (x0, y0, x1, y1) = read_def(args.def_path)
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int(round((box[2] - x0) * scale))))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int(round((y1 - box[1]) * scale))))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # placement blockages: keep-outs along pin edges darker, soft ones over channels light blue
    text = Path(args.def_path).read_text()
    for soft, x0b, y0b, x1b, y1b in re.findall(
            r"- PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        box = tuple(int(v) / units for v in (x0b, y0b, x1b, y1b))
        fill(box, (200, 225, 250) if soft else (225, 225, 225))

    for box in macro_boxes(args.def_path, args.lef, units):
        fill(box, (170, 170, 170))

    # overflow by edge: yellow for one track, red for ten or more
    total = 0
    for kind, box, over in sorted(edges, key=lambda e: e[2]):
        total += max(over, 0)
        level = min(max(over, 1), 10) / 10
        fill(box, (255, int(220 * (1 - level)), 0))

    for x in range(width):
        for row in (0, height - 1):
            pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = b"\x00\x00\x00"
    for row in range(height):
        for x in (0, width - 1):
            pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = b"\x00\x00\x00"
    write_png(args.out, pixels, width, height)
    print(f"congestion_map: {len(edges)} edges over capacity, {total} tracks over, drawn to {args.out}")


if __name__ == "__main__":
    main()
