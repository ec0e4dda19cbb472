#!/usr/bin/env python3
"""Mask change list: every GDS layer of a release against the one before, changed or the same, with shape counts."""

import argparse
import csv
import hashlib
import re
import sys

import klayout.db as db

HEADER = ["layer", "gds", "shapes_before", "shapes_after", "status"]

class Failure(Exception):
    pass


def layer_names(path):
    """Layer names from the kit's layer properties, by layer and datatype."""
    if not path:
        return {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"layer names: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"{path} gives no layer names")
    return names


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise Failure(f"{path} has no cell {top}")
    return layout, cell


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


class Signatures:
    """Per layer and cell: the shape count and a digest of the shapes, taken
    through the hierarchy so that each cell is read once."""

    def __init__(self, layout):
        self.layout = layout
        self.counts = {}
        self.digests = {}

    def of(self, cell_index, layer):
        key = (cell_index, layer)
        if key in self.digests:
            return self.counts[key], self.digests[key]
        cell = self.layout.cell(cell_index)
        own = sorted(str(shape) for shape in cell.each_shape(layer))
        count = len(own)
        children = []
        for instance in cell.each_inst():
            child_count, child_digest = self.of(instance.cell_index, layer)
            if not child_count:
                continue
            array = instance.cell_inst
            repeat = array.na * array.nb if array.is_regular_array() else 1
            count += child_count * repeat
            place = f"{array.trans} {array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else str(array.trans)
            children.append(f"{self.layout.cell(instance.cell_index).name} {place} {child_digest}")
        children.sort()
        digest = hashlib.sha256("\n".join(own + children).encode()).hexdigest()
        self.counts[key], self.digests[key] = count, digest
        return count, digest


def compare(before_path, after_path, top, names):
    before, before_top = read(before_path, top)
    after, after_top = read(after_path, top)
    if abs(after.dbu - before.dbu) > 1e-12:
        raise Failure("the two layouts have different database units")
    before_layers, after_layers = layers(before), layers(after)
    old_signatures, new_signatures = Signatures(before), Signatures(after)
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        old = old_signatures.of(before_top.cell_index(), before_layers[key]) if key in before_layers else (0, "")
        new = new_signatures.of(after_top.cell_index(), after_layers[key]) if key in after_layers else (0, "")
        rows.append([names.get(key, f"{key[0]}/{key[1]}"), f"{key[0]}/{key[1]}", old[0], new[0],
                     "changed" if old != new else "same"])
    return rows


def write(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADER)
        writer.writerows(rows)


def read_list(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}: header {header} is not {HEADER}")
        rows = [row for row in reader]
    for number, row in enumerate(rows, 2):
        if len(row) != len(HEADER) or row[4] not in ("changed", "same"):
            raise Failure(f"{path}:{number}: cannot read {row}")
    if not rows:
        raise Failure(f"{path}: no layers")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of this release")
    parser.add_argument("--top", default="ranging_modem")
    parser.add_argument("--layer-names", help="the kit's layer properties file")
    parser.add_argument("--write", help="write the list here")
    parser.add_argument("--check", help="read a written list back against the two layouts")
    parser.add_argument("--may-change", nargs="*", default=[], help="the only layers that may change")
    arguments = parser.parse_args()
    if not arguments.write and not arguments.check:
        raise Failure("give --write or --check")

    rows = compare(arguments.before, arguments.after, arguments.top, layer_names(arguments.layer_names))
    if arguments.write:
        write(arguments.write, rows)
    if arguments.check:
        listed = {row[1]: row for row in read_list(arguments.check)}
        measured = {row[1]: row for row in rows}
        for key in sorted(set(listed) | set(measured)):
            if key not in listed:
                raise Failure(f"{arguments.check}: layer {key} is missing")
            if key not in measured:
                raise Failure(f"{arguments.check}: layer {key} is in neither layout")
            if listed[key] != [str(value) for value in measured[key]]:
                raise Failure(f"{arguments.check}: layer {key} reads {listed[key]}, the layouts give {measured[key]}")
    changed = [row[0] for row in rows if row[4] == "changed"]
    for row in rows:
        print(f"{row[0]:16s} {row[1]:7s} {row[2]:>9} {row[3]:>9} {row[4]}")
    print(f"mask changes: {len(changed)} of {len(rows)} layers changed: {' '.join(changed) or 'none'}")
    if arguments.may_change:
        other = [name for name in changed if name not in arguments.may_change]
        if other:
            raise Failure(f"layers outside {' '.join(arguments.may_change)} changed: {' '.join(other)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"mask_changes: {failure}")
