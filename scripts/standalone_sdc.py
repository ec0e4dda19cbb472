#!/usr/bin/env python3
"""Turn constraints written from the routed database into a file that names only ports and clocks."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
INNER_OBJECTS = re.compile(r"\b(get_pins|get_cells|get_nets|get_lib_pins)\b")
FORBIDDEN = [
    (re.compile(r"^\s*source\b|\[\s*source\b"), "sources another file"),
    (re.compile(r"\binfo\s+script\b"), "refers to its own location"),
    (INNER_OBJECTS, "names an object inside the block"),
    (re.compile(r"-reference_pin\b"), "names a reference pin inside the block"),
    (re.compile(r"-library\b"), "names one corner's library"),
]
OBJECT = re.compile(r"\[get_(ports|clocks)\s+(\{[^}]*\}|\S+?)\]")


class Failure(Exception):
    pass


def commands(text):
    # Logical commands, each with its first line number; continued lines are joined
    joined = []
    pending = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending.append(line[:-1])
            continue
        pending.append(line)
        joined.append((start, " ".join(part.strip() for part in pending)))
        pending = []
    if pending:
        raise Failure(f"line {start}: continued past the end of the file")
    return joined


def names(text):
    found = []
    for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", text):
        found.extend((braced or plain).split())
    return [name.replace("\\", "") for name in found]


def read_ends(path):
    # launch clock -> pin -> capture clocks
    ends = defaultdict(lambda: defaultdict(set))
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            raise Failure(f"{path} line {number}: expected launch clock, capture clock and pin")
        launch, capture, pin = words
        ends[launch][pin.replace("\\", "")].add(capture)
    return ends


TARGET = re.compile(r"-to\s+(\[list\s+(?:\[get_pins\s+\{[^}]*\}\]\s*)+\]|\[get_pins\s+\{[^}]*\}\])")
SOURCE = re.compile(r"-from\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]")


def exception(number, command, ends):
    """Launch clock, end pins and capturing clocks of an exception from a clock to register pins."""
    word = command.split()[0]
    source = SOURCE.search(command)
    target = TARGET.search(command)
    if word not in EXCEPTIONS or not source or not target or "-through" in command:
        raise Failure(f"line {number}: {word} names objects inside the block and is not an "
                      f"exception from a clock to register pins: {command[:120]}")
    launch = source.group(1)
    pins = set()
    for inner in re.findall(r"get_pins\s+\{([^}]*)\}", target.group(1)):
        pins.update(names(inner))
    captures = set()
    for pin in pins:
        captures |= ends[launch].get(pin, set())
    if not captures:
        raise Failure(f"line {number}: no path from {launch} ends at the {len(pins)} pins of {word}")
    if len(captures) > 1:
        raise Failure(f"line {number}: the pins of {word} from {launch} are captured by "
                      f"{', '.join(sorted(captures))}")
    return launch, pins, captures.pop()


def widen(members, ends):
    """Exceptions from a clock to register pins that differ only in their pins become one
    to the capturing clock, where the pins are all the ends of paths between the two clocks."""
    number, command, launch, capture = members[0][:4]
    word = command.split()[0]
    pins = set().union(*(member[4] for member in members))
    reached = {pin for pin, clocks in ends[launch].items() if capture in clocks}
    outside = sorted(reached - pins)
    if outside:
        raise Failure(f"line {number}: {len(outside)} paths from {launch} to {capture} end outside "
                      f"the pins of {word}, e.g. {outside[0]}, so the exception cannot be given by clock")
    target = TARGET.search(command)
    rewritten = command[:target.start()] + f"-to [get_clocks {{{capture}}}]" + command[target.end():]
    lines = ", ".join(str(member[0]) for member in members)
    joined = f" of the {len(members)} exceptions on lines {lines}" if len(members) > 1 else ""
    note = (f"# Crossing ends: {len(pins)} pins of {capture}{joined}, given by clock because "
            f"no other path runs from {launch} to {capture}")
    return note, rewritten


def inner(command):
    return INNER_OBJECTS.search(command) and not command.lstrip().startswith("#")


def standalone(text, ends):
    # Exceptions that differ only in their end pins and reach the same clock are
    # widened together, written where the first of them stands
    parsed = commands(text)
    groups = defaultdict(list)
    group_of = {}
    for number, command in parsed:
        if inner(command):
            launch, pins, capture = exception(number, command, ends)
            target = TARGET.search(command)
            key = (command[:target.start()] + command[target.end():], capture)
            groups[key].append((number, command, launch, capture, pins))
            group_of[number] = groups[key]
    lines = []
    widened = 0
    for number, command in parsed:
        if command.startswith("# libraries:"):
            continue
        if command.startswith("set_driving_cell"):
            # The cell is found in whichever corner's library is read
            command = re.sub(r"\s-library\s+\S+", "", command)
            lines.append(command)
            continue
        if inner(command):
            members = group_of[number]
            if members[0][0] == number:
                lines.extend(widen(members, ends))
                widened += 1
            continue
        lines.append(command)
    return "\n".join(lines) + "\n", widened


def check(path):
    problems = []
    text = Path(path).read_text()
    if not text.strip():
        raise Failure(f"{path} is empty")
    for number, command in commands(text):
        if command.lstrip().startswith("#"):
            continue
        for pattern, what in FORBIDDEN:
            if pattern.search(command):
                problems.append(f"{path} line {number} {what}: {command[:100]}")
        for kind, objects in OBJECT.findall(command):
            for name in names(objects.strip("{}")):
                if "/" in name or "." in name:
                    problems.append(f"{path} line {number} names a hierarchical {kind[:-1]} {name}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints written from the database")
    parser.add_argument("--ends", help="launch clock, capture clock and end pin of every path between two clocks")
    parser.add_argument("--out", help="standalone constraints")
    parser.add_argument("--check-only", action="store_true", help="only check that --sdc stands alone")
    arguments = parser.parse_args()

    if not Path(arguments.sdc).is_file():
        raise Failure(f"missing {arguments.sdc}")
    if not arguments.check_only:
        if not arguments.ends or not arguments.out:
            raise Failure("--ends and --out are needed")
        if not Path(arguments.ends).is_file():
            raise Failure(f"missing {arguments.ends}")
        text, widened = standalone(Path(arguments.sdc).read_text(), read_ends(arguments.ends))
        Path(arguments.out).write_text(text)
        print(f"{arguments.out}: {widened} crossing exceptions given by clock")
    target = arguments.sdc if arguments.check_only else arguments.out
    problems = check(target)
    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f"standalone_sdc: {target} does not stand alone ({len(problems)} problems)")
        return 1
    print(f"standalone_sdc: {target} names only ports and clocks and sources nothing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"standalone_sdc: {failure}")
        sys.exit(1)
