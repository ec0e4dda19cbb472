#!/usr/bin/env python3
"""Four-state simulation of the RTL after both resets: no control output may be unknown."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the design's file list is relative to")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True, help="standard cell models (clock gate)")
    parser.add_argument("--primitives", required=True, help="user primitives of the cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM model")
    parser.add_argument("--simulator", required=True, help="command: TOP FILELIST PLUSARGS...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the resets")
    parser.add_argument("--timeout", type=float, default=300.0)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        sources = [Path(arguments.root) / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the file list of {arguments.design}: {error}")
    files = [Path(arguments.primitives), Path(arguments.cells), *map(Path, arguments.model), *sources,
             Path(arguments.bench)]
    for path in files:
        if not path.is_file():
            raise Failure(f"missing input {path}")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    filelist = work / "files.f"
    filelist.write_text("".join(f"{path.resolve()}\n" for path in files))
    log = work / "simulation.log"
    command = [*shlex.split(arguments.simulator), "four_state_tb", str(filelist), f"+cycles={arguments.cycles}"]
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation ran past {arguments.timeout:.0f} s (see {log})")
    except OSError as error:
        raise Failure(f"simulator did not start: {error}")
    print(f"simulation took {time.time() - start:.0f} s")

    text = log.read_text()
    unknown = [line for line in text.splitlines() if line.startswith("UNKNOWN at ")]
    released = re.search(r"^FOUR STATE released at ([\d.]+) ns", text, flags=re.M)
    done = re.search(r"^FOUR STATE DONE checks=(\d+) unknown=(\d+)\s*$", text, flags=re.M)
    if result.returncode != 0 and not unknown:
        raise Failure(f"simulator exited with {result.returncode} (see {log})")
    if not released or not done:
        raise Failure(f"simulation did not finish (see {log})")
    checks = int(done.group(1))
    if checks < arguments.cycles:
        raise Failure(f"only {checks} clock edges checked (see {log})")
    if int(done.group(2)) != len(unknown):
        raise Failure(f"the bench counted {done.group(2)} unknown edges but reported {len(unknown)}")

    print(f"resets released at {released.group(1)} ns, {checks} clock edges checked "
          f"over {arguments.cycles} core cycles")
    if unknown:
        for line in unknown[:5]:
            print(line)
        print(f"four_state: FAIL, a control output is unknown at {len(unknown)} of {checks} edges")
        return 1
    print("four_state: link_in_ready, link_out_valid, link_out_first and scan_out known at every edge")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"four_state: {failure}")
        sys.exit(1)
