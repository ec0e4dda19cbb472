#!/usr/bin/env python3
"""Small placed DEF with registers, copy bands and spare-cell islands, from a layout description."""

import argparse
import sys
from pathlib import Path

UNITS = 1000
SITE = 0.48
ROW = 3.78
PERIOD = 56.7                            # band period of the triplicated zones
OFFSETS = {"a": 0.0, "b": 18.9, "c": 37.8}
BAND_ROWS = 2
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Cell widths of the kit's library, um
WIDTHS = {
    "sg13g2_sdfrbpq_1": 16.8, "sg13g2_buf_4": 3.84, "sg13g2_inv_1": 1.44, "sg13g2_nand2_1": 1.92,
    "sg13g2_nor2_1": 1.92, "sg13g2_a22oi_1": 2.88, "sg13g2_o21ai_1": 2.4, "sg13g2_mux2_1": 4.8,
    "sg13g2_xor2_1": 3.84, "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_dlygate4sd3_1": 3.84,
}

# ISLAND
# Role, master, pins tied low, pins tied high. The flip-flops and the buffer
# fill the lower row, the rest the upper row, left to right.
LOWER = [
    ("dff0", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK"], ["RESET_B"]),
    ("dff1", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK"], ["RESET_B"]),
    ("buf0", "sg13g2_buf_4", ["A"], []),
]
UPPER = [
    ("inv0", "sg13g2_inv_1", ["A"], []),
    ("inv1", "sg13g2_inv_1", ["A"], []),
    ("nand0", "sg13g2_nand2_1", ["A", "B"], []),
    ("nand1", "sg13g2_nand2_1", ["A", "B"], []),
    ("nor0", "sg13g2_nor2_1", ["A", "B"], []),
    ("nor1", "sg13g2_nor2_1", ["A", "B"], []),
    ("aoi0", "sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], []),
    ("oai0", "sg13g2_o21ai_1", ["A1", "A2", "B1"], []),
    ("mux0", "sg13g2_mux2_1", ["A0", "A1", "S"], []),
    ("xor0", "sg13g2_xor2_1", ["A", "B"], []),
    ("lo0", "sg13g2_tielo", [], []),
    ("lo1", "sg13g2_tielo", [], []),
    ("lo2", "sg13g2_tielo", [], []),
    ("lo3", "sg13g2_tielo", [], []),
    ("hi0", "sg13g2_tiehi", [], []),
]
LOADS = 8


def units(value):
    return round(float(value) * UNITS)


def orient(y):
    # Rows alternate N and FS from the die's bottom edge
    row = float(y) / ROW
    if abs(row - round(row)) > 1e-6:
        sys.exit(f"make_layout: y = {y} is not on a row")
    return "N" if round(row) % 2 == 0 else "FS"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description", nargs="+")
    parser.add_argument("--with", dest="extra", action="append", default=[], help="one more description line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lines = []
    for path in arguments.description:
        lines.extend(Path(path).read_text().splitlines())
    lines.extend(arguments.extra)

    die = (420.0, 300.0)
    regions = {}
    components = []
    ties = {}
    uses = {}
    routes = {}
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "die" and len(words) == 3:
            die = (float(words[1]), float(words[2]))
        elif kind == "zone" and len(words) == 6:
            # zone NAME X0 X1 Y0 PERIODS
            name, left, right, bottom, periods = words[1], float(words[2]), float(words[3]), float(words[4]), int(words[5])
            for letter, offset in OFFSETS.items():
                regions[f"tmr_{name}_{letter}"] = [
                    (left, bottom + offset + period * PERIOD, right, bottom + offset + period * PERIOD + BAND_ROWS * ROW)
                    for period in range(periods)]
        elif kind == "register" and len(words) in (4, 5):
            master = words[4] if len(words) == 5 else "sg13g2_sdfrbpq_1"
            components.append((escaped(words[1]), master, words[2], words[3]))
        elif kind == "cell" and len(words) == 5:
            components.append((escaped(words[1]), words[2], words[3], words[4]))
        elif kind == "island" and len(words) >= 4:
            # island NAME X Y [without ROLE...]
            island, left, bottom = words[1], float(words[2]), float(words[3])
            dropped = set(words[5:]) if len(words) > 4 and words[4] == "without" else set()
            low, high = [], []
            for row, cells in ((0, LOWER), (1, UPPER)):
                x = left
                for role, master, low_pins, high_pins in cells:
                    name = f"spare_{island}_{role}"
                    if role not in dropped:
                        components.append((name, master, f"{x:.2f}", f"{bottom + row * ROW:.2f}"))
                        low.extend((name, pin) for pin in low_pins)
                        high.extend((name, pin) for pin in high_pins)
                    x += WIDTHS[master]
            for index in range(4):
                ties[f"spare_{island}_tie_lo{index}"] = (f"spare_{island}_lo{index}", "L_LO", low[index * LOADS:(index + 1) * LOADS])
            ties[f"spare_{island}_tie_hi0"] = (f"spare_{island}_hi0", "L_HI", high)
        elif kind == "connect" and len(words) == 4:
            # connect INSTANCE PIN lo<k>|hi0|open: one pin moved to another tie net or left open
            instance, pin, target = words[1:]
            island = instance.split("_")[1]
            for _, _, loads in ties.values():
                if (instance, pin) in loads:
                    loads.remove((instance, pin))
            if target != "open":
                ties[f"spare_{island}_tie_{target}"][2].append((instance, pin))
        elif kind == "wire" and len(words) >= 4 and len(words) % 2 == 0:
            # wire NET INSTANCE PIN [INSTANCE PIN ...]: pins taken off their tie nets
            # onto a net of the design, its driver first
            pins = list(zip(words[2::2], words[3::2]))
            for _, _, loads in ties.values():
                for pin in pins:
                    if pin in loads:
                        loads.remove(pin)
            ties[words[1]] = (pins[0][0], pins[0][1], pins[1:])
        elif kind == "use" and len(words) == 3:
            # use NET CLOCK|SIGNAL|...
            uses[words[1]] = words[2]
        elif kind == "route" and len(words) == 3 and words[2] in METALS[1:]:
            # route NET TOP: a wire on each metal from Metal2 up to TOP, with their vias
            routes[words[1]] = METALS.index(words[2])
        else:
            sys.exit(f"make_layout: unparsed line: {line}")

    placed = {name for name, *_ in components}
    text = [f"# generated by tests/cases/spare_coverage/make_layout.py from {' '.join(arguments.description)}"
            + "".join(f" with '{line}'" for line in arguments.extra),
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {units(die[0])} {units(die[1])} ) ;"]
    sites = int((die[0] - 2 * 10.08) / SITE)
    for index in range(2, int(die[1] / ROW) - 2):
        y = index * ROW
        text.append(f"ROW ROW_{index} CoreSite 10080 {units(y)} {orient(y)} DO {sites} BY 1 STEP 480 0 ;")

    text.append(f"REGIONS {len(regions)} ;")
    for name, rectangles in regions.items():
        corners = " ".join(f"( {units(x0)} {units(y0)} ) ( {units(x1)} {units(y1)} )" for x0, y0, x1, y1 in rectangles)
        text.append(f"    - {name} {corners} ;")
    text.append("END REGIONS")

    text.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        text.append(f"    - {name} {master} + PLACED ( {units(x)} {units(y)} ) {orient(y)} ;")
    text.append("END COMPONENTS")

    nets = [(name, driver, pin, loads) for name, (driver, pin, loads) in ties.items() if escaped(driver) in placed or driver == "PIN"]
    ports = [(name, pin) for name, driver, pin, _ in nets if driver == "PIN"]
    if ports:
        text.append(f"PINS {len(ports)} ;")
        for name, pin in ports:
            text.append(f"    - {pin} + NET {escaped(name)} + DIRECTION INPUT + USE {uses.get(name, 'SIGNAL')} ;")
        text.append("END PINS")

    where = {name: (units(x), units(y)) for name, _, x, y in components}
    text.append(f"NETS {len(nets)} ;")
    for name, driver, pin, loads in nets:
        pins = " ".join(f"( {escaped(instance)} {load} )" for instance, load in [(driver, pin)] + loads)
        wiring = ""
        if name in routes:
            x, y = where.get(escaped(driver), (0, 0))
            shapes = []
            for level in range(1, routes[name] + 1):
                x_end, y_end = (x + 2000, y) if level % 2 else (x, y + 2000)
                via = f" Via{level + 1}_YX" if level < routes[name] else ""
                shapes.append(f"{METALS[level]} ( {x} {y} ) ( {x_end} {y_end} ){via}")
                x, y = x_end, y_end
            wiring = "\n      + ROUTED " + "\n      NEW ".join(shapes)
        text.append(f"    - {escaped(name)} {pins} + USE {uses.get(name, 'SIGNAL')}{wiring} ;")
    text.append("END NETS")
    text.append("END DESIGN")

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
