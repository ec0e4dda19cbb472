#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with the patched bench's added runs."""

import json
import os
import sys


def main():
    arguments = sys.argv[1:]
    plusargs = []
    while "--plusarg" in arguments:
        index = arguments.index("--plusarg")
        plusargs.append(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 2:
        sys.exit("usage: patched_design.py DESIGN_JSON COPY_DIR [--plusarg +ARG ...] > PATCHED_JSON")
    design_path, copy_dir = arguments[0], arguments[1].rstrip("/")
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(path):
        new = f"{copy_dir}/{path}"
        if not os.path.isfile(new):
            sys.exit(f"patched_design: {new} is missing")
        return new

    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for plusarg in plusargs:
        if plusarg in design["bench"]["plusargs"]:
            sys.exit(f"patched_design: {plusarg} is already a run")
        design["bench"]["plusargs"].append(plusarg)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
