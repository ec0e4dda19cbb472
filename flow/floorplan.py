#!/usr/bin/env python3
"""Outline, SRAM places, keep-outs and triplication regions from the synthesized area."""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.48
MAX_ASPECT = 1.25
DIE_MARGIN = 20.0                     # ring and pins between core and die
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GCELL = 7.2                           # the global router's grid, 15 sites from the die origin

# Tiers of the plan, top to bottom
CHANNEL_X1 = 120.0
CHANNEL_X2 = 420.0
CHANNEL_X3 = 250.0
SBANK_GAP = 60.0                      # least gap between the spectrum banks
TBANK_GAP = 140.0                     # vertical channel between the transform bank pairs
BOTTOM_GAP = 60.0                     # between the schedule and the link table
FRAME_CORRIDOR_TOP = 170.0            # east corridor beside the top and bottom rows
FRAME_CORRIDOR = 100.0                # east corridor beside the transform banks
WEST_COLUMN = 40.0                    # free column between the west bands and the banks
PIN_HALO = 40.0                       # keep-out where macro pins face a channel

# Interleaved triplication rows: two rows per copy, three free rows after each
TMR_ROWS = 2
TMR_GAP_ROWS = 3
TMR_PERIOD_ROWS = 3 * (TMR_ROWS + TMR_GAP_ROWS)
TMR_FILL = 0.5                        # share of a band that copy cells may take

MACROS = {
    "u_sbank0": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_sbank1": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_tbank0": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_tbank1": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_tbank2": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_tbank3": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_schedule": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_links": "RM_IHPSG13_1P_256x64_c2_bm_bist",
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_instances(path):
    """Module name -> list of (cell or module, instance name)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        items = []
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                items.append((found.group(1), found.group(2).lstrip("\\")))
        modules[name] = items
    return modules


def module_area(modules, name, sizes, memo):
    if name in memo:
        return memo[name]
    cells = 0.0
    for kind, _ in modules.get(name, []):
        if kind in modules:
            cells += module_area(modules, kind, sizes, memo)
        elif kind in sizes and kind not in MACROS.values():
            width, height = sizes[kind]
            cells += width * height
    memo[name] = cells
    return cells


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ranging_modem")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the layout hooks")
    parser.add_argument("--make", required=True, help="die and core for the flow")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a core of this size in um, as an earlier release's, instead of one sized from the area")
    parser.add_argument("--tmr-fill", type=float, default=TMR_FILL,
                        help="share of a band that copy cells may take")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    modules = netlist_instances(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan: no module {args.top} in {args.netlist}")
    for instance, macro in MACROS.items():
        if macro not in sizes:
            sys.exit(f"floorplan: no LEF size for {macro}")

    # AREAS
    memo = {}
    cell_area = module_area(modules, args.top, sizes, memo)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in MACROS.values())
    copies = {}
    for kind, instance in modules[args.top]:
        found = re.fullmatch(r"(.*_tmr_)([abc])", instance)
        if found and kind in modules:
            copies.setdefault(found.group(1), {})[found.group(2)] = module_area(modules, kind, sizes, memo)

    # OUTLINE
    sbank_width, macro_height = sizes[MACROS["u_sbank0"]]
    tbank_width = sizes[MACROS["u_tbank0"]][0]
    schedule_width = sizes[MACROS["u_schedule"]][0]
    links_width = sizes[MACROS["u_links"]][0]
    least_width = max(2 * sbank_width + SBANK_GAP + FRAME_CORRIDOR_TOP,
                      schedule_width + BOTTOM_GAP + links_width + FRAME_CORRIDOR_TOP)
    least_height = 4 * macro_height + CHANNEL_X1 + CHANNEL_X2 + CHANNEL_X3
    core_needed = (cell_area + macro_area) / UTILIZATION
    width = max(least_width, math.sqrt(core_needed))
    height = max(least_height, core_needed / width, width / MAX_ASPECT)
    if args.core:
        width, height = args.core
        if width < least_width - 1e-6 or height < least_height - 1e-6:
            sys.exit(f"floorplan: core {width:.2f} x {height:.2f} is smaller than the macros need")
    width = snap_up(width, SITE_WIDTH)
    height = snap_up(height, ROW_HEIGHT)
    if max(width, height) / min(width, height) > MAX_ASPECT + 1e-6:
        sys.exit(f"floorplan: outline {width:.2f} x {height:.2f} exceeds the aspect limit")

    # CHANNELS
    # Height beyond the least stack goes to X2 and X3 in proportion to their plan.
    spare = height - least_height
    channel_x1 = CHANNEL_X1
    channel_x2 = CHANNEL_X2 + spare * CHANNEL_X2 / (CHANNEL_X2 + CHANNEL_X3)
    channel_x3 = height - 4 * macro_height - channel_x1 - channel_x2

    # MACROS (core coordinates, lower left of the bounding box)
    places = {}
    bottom_y = 0.0
    tbank_low_y = snap(macro_height + channel_x3, ROW_HEIGHT)
    tbank_high_y = snap(tbank_low_y + macro_height + channel_x2, ROW_HEIGHT)
    sbank_y = snap(height - macro_height, ROW_HEIGHT)

    sbank1_x = snap_up(sbank_width + max(SBANK_GAP, width - FRAME_CORRIDOR_TOP - 2 * sbank_width), SITE_WIDTH)
    places["u_sbank0"] = (0.0, sbank_y, "R0")
    places["u_sbank1"] = (sbank1_x, sbank_y, "R0")

    # The transform banks' east and west edges lie on the global router's grid (the
    # east edge within a site of it), so that no gcell beside them is left as a
    # sliver with a few tracks.
    margin_x = snap_up(DIE_MARGIN, SITE_WIDTH)
    tbank_right_x = snap(snap(margin_x + width - FRAME_CORRIDOR, GCELL) - margin_x - tbank_width, SITE_WIDTH)
    tbank_left_x = snap(margin_x + tbank_right_x - TBANK_GAP - tbank_width, GCELL) - margin_x
    places["u_tbank0"] = (tbank_left_x, tbank_high_y, "R0")
    places["u_tbank1"] = (tbank_right_x, tbank_high_y, "R0")
    places["u_tbank2"] = (tbank_left_x, tbank_low_y, "MX")
    places["u_tbank3"] = (tbank_right_x, tbank_low_y, "MX")

    links_x = snap(width - FRAME_CORRIDOR_TOP - links_width, SITE_WIDTH)
    schedule_x = snap(links_x - BOTTOM_GAP - schedule_width, SITE_WIDTH)
    places["u_links"] = (links_x, bottom_y, "MX")
    places["u_schedule"] = (schedule_x, bottom_y, "MX")

    sbank_gap = sbank1_x - sbank_width
    if sbank_gap < SBANK_GAP - 1e-6:
        sys.exit(f"floorplan: spectrum bank gap {sbank_gap:.2f} below {SBANK_GAP}")

    # KEEP-OUTS where pins face a channel
    keepouts = {}
    for instance, (x, y, orient) in places.items():
        w, h = sizes[MACROS[instance]]
        if orient == "R0":
            keepouts[instance] = (x, max(0.0, y - PIN_HALO), x + w, y)
        else:
            keepouts[instance] = (x, y + h, x + w, min(height, y + h + PIN_HALO))

    # TRIPLICATION ZONES
    # Loop control sits in the west zone beside the tracking channel, sequencer and
    # configuration copies in X3.
    # The copies' bands stop 40 um short of the bank column, which leaves a free
    # column for the wires between the west zone and X3.
    west_right = tbank_left_x - WEST_COLUMN
    x3_low = macro_height + PIN_HALO
    x3_high = tbank_low_y
    zones = {
        "west": {"x": (0.0, west_right), "centre": tbank_low_y + macro_height + PIN_HALO + channel_x2 / 2,
                 "span": (x3_low, sbank_y - PIN_HALO), "copies": []},
        "x3": {"x": (tbank_left_x, width - FRAME_CORRIDOR_TOP), "centre": (x3_low + x3_high) / 2,
               "span": (x3_low, x3_high), "copies": []},
    }
    for prefix in sorted(copies):
        zone = "west" if prefix.startswith("u_track.") else "x3"
        zones[zone]["copies"].append(prefix)

    period = TMR_PERIOD_ROWS * ROW_HEIGHT
    band = TMR_ROWS * ROW_HEIGHT
    regions = []
    for name, zone in zones.items():
        if not zone["copies"]:
            continue
        need = sum(max(copies[p].values()) for p in zone["copies"])
        low, high = zone["span"]
        available = int((high - low) // period)
        zone_width = zone["x"][1] - zone["x"][0]
        periods = max(1, math.ceil(need / (args.tmr_fill * band * zone_width)))
        if periods > available:
            sys.exit(f"floorplan: zone {name} needs {periods} periods of {period:.2f} um, has {available}")
        if name == "x3":
            periods = available
            zone_width = min(zone_width, snap_up(need / (args.tmr_fill * band * periods), SITE_WIDTH) + 20.0)
        first_row = math.floor((zone["centre"] - periods * period / 2) / ROW_HEIGHT)
        first_row = max(first_row, math.ceil(low / ROW_HEIGHT))
        first_row = min(first_row, math.floor(high / ROW_HEIGHT) - periods * TMR_PERIOD_ROWS)
        x0 = zone["x"][0]
        x1 = snap(x0 + zone_width, SITE_WIDTH)
        for index, letter in enumerate("abc"):
            boxes = []
            for k in range(periods):
                row = first_row + k * TMR_PERIOD_ROWS + index * (TMR_ROWS + TMR_GAP_ROWS)
                boxes.append((x0, row * ROW_HEIGHT, x1, (row + TMR_ROWS) * ROW_HEIGHT))
            regions.append((f"tmr_{name}_{letter}", letter, zone["copies"], boxes))

    # OUTPUT
    # The core starts on the site and row grid, which counts from the die's origin
    margin_x = snap_up(DIE_MARGIN, SITE_WIDTH)
    margin_y = snap_up(DIE_MARGIN, ROW_HEIGHT)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)

    def shift(box):
        return tuple(round(v + (margin_x if i % 2 == 0 else margin_y), 3) for i, v in enumerate(box))

    lines = [
        f"# Generated by flow/floorplan.py from {args.netlist}; do not edit.",
        f"set plan_die {{{' '.join(f'{v:.3f}' for v in die)}}}",
        f"set plan_core {{{' '.join(f'{v:.3f}' for v in shift((0, 0, width, height)))}}}",
        f"set plan_corridor_top {FRAME_CORRIDOR_TOP}",
        f"set plan_corridor {FRAME_CORRIDOR}",
        "set plan_macros {}",
    ]
    for instance, (x, y, orient) in places.items():
        lines.append(f"dict set plan_macros {instance} {{{x + margin_x:.3f} {y + margin_y:.3f} {orient}}}")
    lines.append("set plan_keepouts {}")
    for instance, box in keepouts.items():
        lines.append(f"dict set plan_keepouts {instance} {{{' '.join(f'{v:.3f}' for v in shift(box))}}}")
    lines.append("set plan_regions {}")
    for name, letter, prefixes, boxes in regions:
        box_text = " ".join("{" + " ".join(f"{v:.3f}" for v in shift(b)) + "}" for b in boxes)
        lines.append(f"lappend plan_regions {{{name} {letter} {{{' '.join(prefixes)}}} {{{box_text}}}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    core = shift((0, 0, width, height))
    Path(args.make).write_text(
        f"# Generated by flow/floorplan.py from {args.netlist}; do not edit.\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    utilization = (cell_area + macro_area) / (width * height)
    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"core {width:.2f} x {height:.2f} um (aspect {max(width, height) / min(width, height):.3f}), "
          f"die {die[2]:.2f} x {die[3]:.2f} um, utilization {100 * utilization:.1f}%")
    print(f"channels X1 {channel_x1:.1f}, X2 {channel_x2:.1f}, X3 {channel_x3:.1f} um; "
          f"spectrum bank gap {sbank_gap:.1f} um, west zone {tbank_left_x:.1f} um")
    for prefix, areas in sorted(copies.items()):
        print(f"triplet {prefix}[abc]: " + ", ".join(f"{k} {v:.0f} um2" for k, v in sorted(areas.items())))
    for name, letter, prefixes, boxes in regions:
        print(f"region {name}: {len(boxes)} bands, x {boxes[0][0]:.1f} to {boxes[0][2]:.1f}, "
              f"y {boxes[0][1]:.1f} to {boxes[-1][3]:.1f}")


if __name__ == "__main__":
    main()
