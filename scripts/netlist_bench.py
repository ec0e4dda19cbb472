#!/usr/bin/env python3
"""Run one testbench run on a netlist with the kit's cell models and judge its log."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# The flops' Q gets a delay in the run-time copy of the cell models, as in the scan
# shift check, against races behind zero-delay clock buffers.
from scan_shift import Failure, cell_models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, help="design.json, for the bench's top and files")
    parser.add_argument("--package", action="append", default=[], help="RTL package that the bench imports")
    parser.add_argument("--cells", required=True, help="standard cell models")
    parser.add_argument("--primitives", required=True, help="user primitives of the cell models")
    parser.add_argument("--model", action="append", default=[], help="SRAM model")
    parser.add_argument("--simulator", required=True, help="command: TOP FILELIST PLUSARGS...")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE for the bench's preprocessor")
    parser.add_argument("--no-search-figure", action="store_true",
                        help="the run makes no measured search, so it prints no search figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=3600.0)
    arguments = parser.parse_args()

    bench = json.loads(Path(arguments.design).read_text())["bench"]
    sources = [arguments.primitives, *arguments.model, arguments.netlist, *arguments.package, *bench["files"]]
    for path in [arguments.cells, *sources]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # RUN
    models = work / "cell_models.v"
    cell_models(arguments.cells, models)
    filelist = work / "files.f"
    files = [sources[0], models, *sources[1:]]
    filelist.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log = work / "simulation.log"
    for define in arguments.define:
        if not re.fullmatch(r"[A-Za-z_]\w*(=\S+)?", define):
            raise Failure(f"bad define {define!r}")
    command = [*shlex.split(arguments.simulator), bench["top"], str(filelist), *arguments.plusarg,
               *(f"+define+{define}" for define in arguments.define)]
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation ran past {arguments.timeout:.0f} s (see {log})")
    except OSError as error:
        raise Failure(f"simulator did not start: {error}")
    seconds = time.time() - start

    # VERDICT
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"^(ERROR|FIGURE|BENCH)", line):
            print(line)
    print(f"simulation of {' '.join(arguments.plusarg + arguments.define)} on {arguments.netlist} took {seconds:.0f} s")
    if result.returncode != 0:
        raise Failure(f"simulator exited with {result.returncode} (see {log})")
    if not arguments.no_search_figure and not re.search(r"^FIGURE search_cycles \d+\s*$", text, flags=re.M):
        raise Failure(f"no search figure in {log}")
    if not re.search(r"^BENCH PASS\s*$", text, flags=re.M) or re.search(r"^(BENCH FAIL|ERROR)", text, flags=re.M):
        raise Failure(f"the bench did not pass (see {log})")
    if arguments.no_search_figure:
        print("netlist_bench: the netlist passes the bench run")
    else:
        print("netlist_bench: the netlist meets the bench and its search bound")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"netlist_bench: {failure}")
        sys.exit(1)
