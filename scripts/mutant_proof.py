#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from copy_gate_proof import GATE_CELL, Failure as GateFailure, gate_as_enable


class Failure(Exception):
    pass


# YOSYS: GOLD AND MUTANT, MITER, AIGER
# Values that the RTL leaves unknown become 0 on both sides, and every register
# starts at 0, which is also the value that each of them takes in reset. Each
# side is elaborated in a process of its own, so that an unchanged unit gives
# the same text on both sides. The clock gate cell has no function in the
# library, so it is read as a black box and then taken as an enable.
READ_SIDE = """read_liberty -ignore_miss_func {liberty}
read_liberty -lib -ignore_redef {liberty}
read_slang -j 1 --top {unit} -I {side}/rtl {files}
hierarchy -top {unit}
proc
memory
flatten
delete =A:blackbox
delete t:$scopeinfo
setundef -zero
opt_clean
setattr -unset src
setattr -mod -unset src
write_rtlil {side}.il
"""

BUILD_MITER = """read_rtlil gold.il
rename {unit} gold
read_rtlil gate.il
rename {unit} gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
check -assert
async2sync
dffunmap
setundef -zero -init
write_rtlil miter.il
delete -output o:gold_* o:gate_*
techmap
opt -fast -nosdff -nodffe
dffunmap
aigmap
opt_clean
stat
write_rtlil netlist.il
write_aiger -zinit -map miter.aim miter.aig
"""


def run(command, log, cwd, seconds):
    environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")
    if seconds <= 0:
        return None
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=seconds, env=environment)
    except subprocess.TimeoutExpired:
        return None
    except OSError as error:
        raise Failure(f"{command[0]} did not start: {error}")
    return result.returncode


def prepare(side, root, files, patch):
    for name in files:
        source = root / name
        if not source.is_file():
            raise Failure(f"missing input {source}")
        target = side / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    if patch is None:
        return
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-s", "-d", str(side), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{patch.name} does not apply: {(result.stdout + result.stderr).strip()}")


def number(bits):
    if len(bits) > 1 and set(bits) <= {"0", "1"}:
        return f"0x{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return bits


def first_difference(vcd):
    names = {}
    values = {}
    for line in vcd.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$var":
            names.setdefault(fields[3], []).append(fields[4])
        elif fields[0].startswith("#"):
            if values.get("trigger") == "1":
                break
        elif fields[0][0] in "bB":
            for name in names.get(fields[1], []):
                values[name] = fields[0][1:]
        elif fields[0][0] in "01xz":
            for name in names.get(fields[0][1:], []):
                values[name] = fields[0][0]
    if values.get("trigger") != "1":
        return []
    return [(name[5:], values[name], values["gate_" + name[5:]]) for name in sorted(values)
            if name.startswith("gold_") and values[name] != values.get("gate_" + name[5:], values[name])]


# The counterexample of PDR is replayed on the bit-level miter, where the
# outputs of both sides still have their names.
def difference(work, arguments):
    lines = [line for line in (work / "cex.txt").read_text().splitlines() if line and not line.startswith("#")]
    with open(work / "miter.aig", "rb") as aiger:
        latches = int(aiger.readline().split()[3])
    (work / "cex.aiw").write_text("1\nb0\n" + "0" * latches + "\n" + "\n".join(lines[1:]) + "\n.\n")
    command = [arguments.yosys, "-q", "-p", "read_rtlil netlist.il; sim -r cex.aiw -map miter.aim -clock in_clk -vcd trace.vcd"]
    if run(command, work / "trace.log", work, 60.0) != 0 or not (work / "trace.vcd").is_file():
        return ""
    outputs = first_difference(work / "trace.vcd")
    if not outputs:
        return ""
    return ": " + ", ".join(f"{name} {number(gold)} against {number(gate)}" for name, gold, gate in outputs[:4])


def prove(proof, arguments):
    name, unit, files, sources, patch, seconds = proof
    work = Path(arguments.work) / f"{name}.{unit}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    deadline = start + seconds

    # SOURCES
    root = Path(arguments.root)
    if not patch.is_file():
        raise Failure(f"missing patch {patch}")
    prepare(work / "gold", root, sources, None)
    prepare(work / "gate", root, sources, patch)

    # MITER
    for side in ("gold", "gate"):
        script = READ_SIDE.format(liberty=arguments.liberty, unit=unit, side=side,
                                  files=" ".join(f"{side}/{name}" for name in files))
        (work / f"{side}.ys").write_text(script)
        status = run([arguments.yosys, "-q", "-l", f"{side}.log", f"{side}.ys"], work / f"{side}.out", work,
                     deadline - time.time())
        if status is None:
            return "UNDECIDED", f"the {side} unit was not read within {seconds:.0f} s", time.time() - start
        if status != 0 or not (work / f"{side}.il").is_file():
            raise Failure(f"the {side} unit was not read (see {work / (side + '.log')})")
        text = (work / f"{side}.il").read_text()
        if f"cell {GATE_CELL} " in text:
            try:
                text, _, _ = gate_as_enable(text, unit)
            except GateFailure as error:
                raise Failure(f"the {side} unit's clock gates: {error}")
            (work / f"{side}.il").write_text(text)
    if (work / "gold.il").read_text() == (work / "gate.il").read_text():
        raise Failure(f"{patch.name} leaves {unit} unchanged")
    (work / "miter.ys").write_text(BUILD_MITER.format(unit=unit))
    status = run([arguments.yosys, "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work, deadline - time.time())
    if status is None:
        return "UNDECIDED", f"the miter was not built within {seconds:.0f} s", time.time() - start
    if status != 0 or not (work / "miter.aig").is_file():
        raise Failure(f"the miter was not built (see {work / 'miter.log'})")
    registers = re.findall(r"(\d+)\s+\$_DFF_P_", (work / "miter.log").read_text())
    if not registers:
        raise Failure(f"the miter has no registers (see {work / 'miter.log'})")

    # INDUCTION ON REGISTER CORRESPONDENCE
    # Registers that stay equal in every reachable state are merged, which leaves
    # the copies that a voter outvotes. What remains goes to PDR.
    status = run([arguments.abc, "-c", "read_aiger miter.aig; strash; scorr; print_stats; write_aiger reduced.aig"],
                 work / "reduce.log", work, deadline - time.time())
    if status is None:
        return "UNDECIDED", f"the induction did not finish within {seconds:.0f} s", time.time() - start
    stats = re.search(r"i/o\s*=\s*\d+/\s*(\d+)\s+lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", (work / "reduce.log").read_text())
    if status != 0 or stats is None or stats.group(1) != "1":
        raise Failure(f"the induction step failed (see {work / 'reduce.log'})")
    latches = int(stats.group(2))

    if latches == 0:
        status = run([arguments.abc, "-c", "read_aiger reduced.aig; strash; iprove"], work / "prove.log", work,
                     deadline - time.time())
        if status is None:
            return "UNDECIDED", f"no answer within {seconds:.0f} s", time.time() - start
        text = (work / "prove.log").read_text()
        if status == 0 and re.search(r"^UNSATISFIABLE", text, re.M):
            return "MASKED", f"induction on {registers[-1]} registers, all merged", time.time() - start
        if status == 0 and re.search(r"^SATISFIABLE", text, re.M):
            return "NOT MASKED", "the outputs differ in cycle 0", time.time() - start
        return "UNDECIDED", f"no answer (see {work / 'prove.log'})", time.time() - start

    # PDR
    remaining = deadline - time.time()
    status = run([arguments.abc, "-c", f"read_aiger reduced.aig; strash; pdr -T {max(int(remaining), 1)}; write_cex -a cex.txt"],
                 work / "pdr.log", work, remaining + 5.0)
    elapsed = time.time() - start
    if status is None:
        return "UNDECIDED", f"PDR gave no answer within {seconds:.0f} s", elapsed
    text = (work / "pdr.log").read_text()
    if status == 0 and re.search(r"^Property proved", text, re.M):
        frame = re.search(r"Invariant F\[(\d+)\]\s*:\s*(\d+) clauses", text)
        detail = f", invariant of {frame.group(2)} clauses" if frame else ""
        return "MASKED", f"induction and PDR on {latches} registers{detail}", elapsed
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if status == 0 and asserted:
        cycle = int(asserted.group(1))
        return "NOT MASKED", f"PDR finds outputs that differ in cycle {cycle}{difference(work, arguments)}", elapsed
    return "UNDECIDED", f"PDR gave no answer (see {work / 'pdr.log'})", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions for the kit cells in the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    arguments = parser.parse_args()

    manifest_path = Path(arguments.manifest)
    try:
        manifest = tomllib.loads(manifest_path.read_text())
        units = {name: unit["files"] for name, unit in manifest["unit"].items()}
        sources = sorted({name for files in units.values() for name in files})
        proofs = []
        for mutant in manifest["mutant"]:
            if arguments.only and mutant["name"] not in arguments.only:
                continue
            for unit in mutant["units"]:
                proofs.append((mutant["name"], unit, units[unit], sources, manifest_path.parent / mutant["patch"],
                               float(mutant["seconds"])))
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        print(f"cannot read {manifest_path}: {error}")
        return 1
    if not proofs:
        print(f"no proof selected from {manifest_path}")
        return 1
    if not Path(arguments.liberty).is_file():
        print(f"missing cell library {arguments.liberty}")
        return 1

    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        # The longest proofs start first
        futures = {index: pool.submit(prove, proofs[index], arguments)
                   for index in sorted(range(len(proofs)), key=lambda index: -proofs[index][-1])}
        for index, proof in enumerate(proofs):
            future = futures[index]
            label = f"{proof[0]} on {proof[1]}"
            try:
                verdict, detail, elapsed = future.result()
            except Exception as error:
                verdict, detail, elapsed = "ERROR", str(error) or type(error).__name__, 0.0
            print(f"{label}: {verdict}, {detail} ({elapsed:.1f} s of {proof[-1]:.0f} s)", flush=True)
            if verdict == "MASKED":
                passed += 1
            else:
                failed += 1
    print(f"mutant proofs: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
