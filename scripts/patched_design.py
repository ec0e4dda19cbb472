#!/usr/bin/env python3
"""Design description of a copy of the sources with patches applied (fails on a missing file)."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: patched_design.py DESIGN_JSON COPY_DIR > PATCHED_JSON")
    design_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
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
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
