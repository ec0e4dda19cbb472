#!/usr/bin/env python3
"""Small layouts for the mask change list: a block with a cell, its wires and a via, and changed copies."""

import argparse

import klayout.db as db

METAL1, VIA1, METAL2, METAL5 = (8, 0), (19, 0), (10, 0), (67, 0)


def block(change):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ranging_modem")
    gate = layout.create_cell("sg13g2_inv_1")
    gate.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 480, 3780))
    via = layout.create_cell("Via1_XY")
    via.shapes(layout.layer(*METAL1)).insert(db.Box(-150, -150, 150, 150))
    via.shapes(layout.layer(*VIA1)).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layout.layer(*METAL2)).insert(db.Box(-150, -150, 150, 150))
    for x in (0, 4800, 9600):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(x, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(240, 1000)))
    metal2 = layout.layer(*METAL2)
    top.shapes(metal2).insert(db.Path([db.Point(240, 1000), db.Point(9840, 1000)], 200))
    top.shapes(layout.layer(*METAL5)).insert(db.Box(0, 20000, 10000, 21600))
    if change == "metal2":
        top.shapes(metal2).insert(db.Path([db.Point(240, 2000), db.Point(4800, 2000)], 200))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(240, 2000)))
    elif change == "metal5":
        top.shapes(layout.layer(*METAL5)).insert(db.Box(0, 24000, 10000, 25600))
    elif change == "moved":
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(14400, 0)))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", choices=["none", "metal2", "metal5", "moved"], default="none")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    block(arguments.change).write(arguments.out)


if __name__ == "__main__":
    main()
