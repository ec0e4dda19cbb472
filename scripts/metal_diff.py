#!/usr/bin/env python3
"""Compare a metal-only fix's DEF with the DEF of the release it patches."""

import argparse
import re
import sys

HELD_LAYERS = ("Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS")
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


def read_def(path):
    """Return the header lines, each section's lines and the design's name."""
    sections = {"HEADER": []}
    current = "HEADER"
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            word = text.split(" ", 1)[0]
            if current == "HEADER" and word in SECTIONS:
                current = word
                sections[current] = []
                continue
            if current != "HEADER" and text.startswith("END " + current):
                current = "HEADER"
                continue
            sections[current].append(text)
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise SystemExit(f"FAIL: {path} has no NETS or COMPONENTS section")
    return sections


def entries(lines):
    """Split a section into its '- name ... ;' entries."""
    found = {}
    name = None
    body = []
    for line in lines:
        stripped = line.strip()
        if name is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SystemExit(f"FAIL: unparsed line: {line}")
            name = stripped.split()[1]
            body = []
        body.append(stripped)
        if stripped.endswith(";"):
            if name in found:
                raise SystemExit(f"FAIL: {name} is listed twice")
            found[name] = " ".join(" ".join(body).split())
            name = None
    if name is not None:
        raise SystemExit(f"FAIL: entry {name} is not closed")
    return found


def net_parts(text):
    """Connections and wiring of one NETS entry."""
    head, _, rest = text.partition(" + ")
    pins = sorted(" ".join(pin.split()) for pin in re.findall(r"\(([^)]*)\)", head))
    wiring = ""
    for part in (" + " + rest).split(" + "):
        if part.split(" ", 1)[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring += " + " + part
    return pins, wiring.strip().rstrip(";").strip(), text


def read_vias(lef_paths, def_vias):
    """Layers of each via, from the LEF files and the DEF's VIAS section."""
    vias = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if name is None and key == "VIA" and len(words) > 1:
                    name = words[1]
                    vias[name] = set()
                elif name is not None and key == "LAYER":
                    vias[name].add(words[1].rstrip(";"))
                elif name is not None and key == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, text in def_vias.items():
        layers = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)[0]) if "+ LAYERS" in text else set()
        layers.update(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        vias[name] = layers
    return vias


def statements(wiring):
    """The wiring's statements, one a layer's path, via or patch."""
    found = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", wiring):
        found.extend(item.strip() for item in part.split(" NEW ") if item.strip())
    return found


def held_statements(wiring, vias):
    return sorted(item for item in statements(wiring) if wiring_layers("ROUTED " + item, vias) & set(HELD_LAYERS))


def wiring_layers(wiring, vias):
    layers = set()
    words = wiring.split()
    for index, word in enumerate(words):
        if word in ROUTE_WORDS and index + 1 < len(words):
            layers.add(words[index + 1])
        elif word in vias:
            layers.update(vias[word])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the release that is patched")
    parser.add_argument("--after", required=True, help="DEF of the fix")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the vias (repeat)")
    parser.add_argument("--touched", help="file of the touched nets that the stage reported, one a line")
    parser.add_argument("--moved", help="file of the neighbours that the router moved, one a line")
    parser.add_argument("--report", help="file for the table of touched nets")
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    faults = []

    # SECTIONS OTHER THAN NETS
    for section in ("HEADER",) + SECTIONS:
        if section == "NETS":
            continue
        if before.get(section) != after.get(section):
            faults.append(f"section {section} differs")
    old_cells = entries(before["COMPONENTS"])
    new_cells = entries(after["COMPONENTS"])
    changed_cells = sorted(name for name in set(old_cells) | set(new_cells) if old_cells.get(name) != new_cells.get(name))
    for name in changed_cells[:10]:
        faults.append(f"cell {name} changed: {old_cells.get(name, 'absent')} -> {new_cells.get(name, 'absent')}")

    # NETS
    vias = read_vias(args.lef, entries(before.get("VIAS", [])))
    old_nets = {name: net_parts(text) for name, text in entries(before["NETS"]).items()}
    new_nets = {name: net_parts(text) for name, text in entries(after["NETS"]).items()}
    unknown_vias = set()
    for nets in (old_nets, new_nets):
        for _, wiring, _ in nets.values():
            for word in wiring.split():
                if re.match(r"^(Via|TopVia|via)", word) and word not in vias:
                    unknown_vias.add(word)
    if unknown_vias:
        faults.append(f"vias without layers: {' '.join(sorted(unknown_vias))}")

    removed = sorted(set(old_nets) - set(new_nets))
    for name in removed:
        faults.append(f"net {name} was removed")
    touched = sorted(name for name in new_nets if name not in old_nets or old_nets[name][0] != new_nets[name][0])
    if args.touched:
        with open(args.touched) as handle:
            listed = sorted(line.strip() for line in handle if line.strip())
        if listed != touched:
            missing = sorted(set(touched) - set(listed))
            extra = sorted(set(listed) - set(touched))
            faults.append(f"touched nets differ from the stage's list: not listed {missing[:10]}, listed but unchanged {extra[:10]}")

    moved = []
    if args.moved:
        with open(args.moved) as handle:
            moved = sorted(line.strip() for line in handle if line.strip())
    for name in moved:
        if name in touched or name not in old_nets or name not in new_nets:
            faults.append(f"moved neighbour {name} is touched or missing")
    held_changed = [name for name in new_nets
                    if name in old_nets and name not in touched and name not in moved and old_nets[name] != new_nets[name]]
    for name in held_changed[:20]:
        faults.append(f"held net {name} changed its wiring")
    if len(held_changed) > 20:
        faults.append(f"... {len(held_changed)} held nets changed in all")

    rows = []
    rerouted = 0
    mask_nets = 0
    for name in touched + [name for name in moved if name in old_nets and name in new_nets]:
        old_wiring = old_nets[name][1] if name in old_nets else ""
        new_wiring = new_nets[name][1]
        old_layers = wiring_layers(old_wiring, vias)
        new_layers = wiring_layers(new_wiring, vias)
        if old_wiring != new_wiring:
            rerouted += 1
        if held_statements(old_wiring, vias) != held_statements(new_wiring, vias):
            held = sorted((old_layers | new_layers) & set(HELD_LAYERS))
            mask_nets += 1
            faults.append(f"{'moved' if name in moved else 'touched'} net {name} changes {', '.join(held)}")
        kind = "moved" if name in moved else "new" if name not in old_nets else "changed"
        rows.append((name, kind, " ".join(sorted(old_layers)) or "-", " ".join(sorted(new_layers)) or "-"))

    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"{'net':40s} {'kind':8s} {'release 1.2 layers':40s} layers now\n")
            for row in rows:
                handle.write(f"{row[0]:40s} {row[1]:8s} {row[2]:40s} {row[3]}\n")

    print(f"metal_diff: {len(new_nets)} nets, {len(touched)} touched, {len(moved)} moved neighbours, {rerouted} rerouted, "
          f"{len(new_nets) - len(touched) - len(moved) - len(held_changed)} held nets unchanged, {len(held_changed)} held nets changed, "
          f"{len(changed_cells)} cells changed, {mask_nets} nets on held layers")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not touched:
        print("FAIL: no net was touched")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
