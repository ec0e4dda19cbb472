#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module turned into internal wires."""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def remove_ports(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, flags=re.S | re.M)
    if not header:
        raise Failure(f"no module {top}")
    listed = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in listed]
    if missing:
        raise Failure(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in listed if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(rf"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};", re.M)
        text, count = declaration.subn(rf"\1wire\3{port};", text, count=1)
        if count != 1:
            raise Failure(f"no declaration of port {port} in its own statement")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        raise Failure(f"missing {arguments.netlist}")
    text = remove_ports(Path(arguments.netlist).read_text(), arguments.top, arguments.port)
    Path(arguments.out).write_text(text)
    print(f"{arguments.out}: {', '.join(arguments.port)} made internal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"remove_ports: {failure}")
        sys.exit(1)
