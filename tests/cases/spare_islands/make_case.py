#!/usr/bin/env python3
"""Small routed-layout DEF for the island script: one SRAM, a triplication zone, registers."""

import argparse
from pathlib import Path

UNITS = 1000
SITE = 480
ROW = 3780
CORE_X, CORE_Y = 20160, 22680
SITES = 1250                             # 600 um
ROWS = 130                               # 491 um
SRAM = ("u_table.u_sram", "RM_IHPSG13_1P_256x32_c2_bm_bist", 416640, 118780)
HALO = 40000
RING = 5000
FLOP = ("sg13g2_sdfrbpq_1", 35)          # width in sites
FILLER = ("sg13g2_buf_1", 4)

# Zone: bands of two rows for copies a, b and c, three free rows between them
ZONE_FIRST_ROW = 60
ZONE_PERIODS = 3
ZONE_SITES = (0, 700)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--full-bands", action="store_true", help="fill every band row with cells")
    arguments = parser.parse_args()

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN top ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {2 * CORE_X + SITES * SITE} {2 * CORE_Y + ROWS * ROW} ) ;"]
    for row in range(ROWS):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {CORE_X} {CORE_Y + row * ROW} {orient} DO {SITES} BY 1 STEP {SITE} 0 ;")

    # SRAM at the top edge, pins on its bottom edge, with its keep-out below
    sram_x = CORE_X + 100 * SITE
    sram_y = CORE_Y + ROWS * ROW - SRAM[3]
    blockages = [(sram_x, sram_y - HALO, sram_x + SRAM[2], sram_y),
                 (sram_x - RING, sram_y - RING, sram_x + SRAM[2] + RING, sram_y),
                 (sram_x - RING, sram_y, sram_x, sram_y + SRAM[3]),
                 (sram_x + SRAM[2], sram_y, sram_x + SRAM[2] + RING, sram_y + SRAM[3])]

    components = [(SRAM[0], SRAM[1], sram_x, sram_y, "N", "FIXED")]
    bands = {letter: [] for letter in "abc"}
    band_rows = {}
    for period in range(ZONE_PERIODS):
        for index, letter in enumerate("abc"):
            first = ZONE_FIRST_ROW + period * 15 + index * 5
            bands[letter].append((CORE_X + ZONE_SITES[0] * SITE, CORE_Y + first * ROW,
                                  CORE_X + ZONE_SITES[1] * SITE, CORE_Y + (first + 2) * ROW))
            for row in (first, first + 1):
                band_rows[row] = letter

    # Registers: a column along the SRAM's pin edge, a scatter over the core,
    # and copy registers in each band
    number = 0

    def flop(name, site, row):
        orient = "FS" if row % 2 == 0 else "N"
        components.append((name, FLOP[0], CORE_X + site * SITE, CORE_Y + row * ROW, orient, "PLACED"))

    pin_row = (sram_y - HALO - CORE_Y) // ROW - 1
    for site in range(120, 960, 80):
        flop(f"u_table.read_data[{number}]", site, pin_row)
        number += 1
    for row in range(3, ROWS - 40, 17):
        if row in band_rows:
            continue
        for site in range(30, SITES - 40, 190):
            flop(f"u_core.state[{number}]", site + (row * 7) % 50, row)
            number += 1
    for row, letter in sorted(band_rows.items()):
        for site in range(20, ZONE_SITES[1] - 40, 150):
            flop(f"u_loop_tmr_{letter}/state[{number}]", site, row)
            number += 1

    # Band rows filled to the brim leave no room for an island
    if arguments.full_bands:
        taken = {}
        for name, master, x, y, orient, status in components:
            if master == FLOP[0]:
                row = (y - CORE_Y) // ROW
                start = (x - CORE_X) // SITE
                taken.setdefault(row, []).append((start, start + FLOP[1]))
        for row in band_rows:
            site = ZONE_SITES[0]
            while site + FILLER[1] <= ZONE_SITES[1]:
                if any(a < site + FILLER[1] and site < b for a, b in taken.get(row, [])):
                    site += 1
                    continue
                orient = "FS" if row % 2 == 0 else "N"
                components.append((f"filler_logic_{row}_{site}", FILLER[0], CORE_X + site * SITE,
                                   CORE_Y + row * ROW, orient, "PLACED"))
                site += FILLER[1]

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for x0, y0, x1, y1 in blockages:
        lines.append(f"    - PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("REGIONS 3 ;")
    for letter in "abc":
        boxes = " ".join(f"( {x0} {y0} ) ( {x1} {y1} )" for x0, y0, x1, y1 in bands[letter])
        lines.append(f"    - tmr_west_{letter} {boxes} + TYPE INCLUSIVE ;")
    lines.append("END REGIONS")
    lines.append("END DESIGN")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
