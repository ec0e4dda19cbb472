#!/usr/bin/env python3
"""Read a hand-off netlist into the timer with its parasitics or constraints, and judge the log."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "read_back.tcl"
SLACK_TOLERANCE = 0.0005              # ns, the last digit written


class Failure(Exception):
    pass


def run_timer(timer, work, name, liberty, netlist, spef="", sdc="", slacks="", timeout=1200):
    log = work / f"{name}.log"
    environment = dict(os.environ, LIBERTY=" ".join(liberty), NETLIST=str(netlist), SPEF=spef, SDC=sdc,
                       SLACKS=slacks)
    try:
        with open(log, "w") as output:
            result = subprocess.run([*shlex.split(timer), str(SCRIPT)], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the timer ran past {timeout} s (see {log})")
    except OSError as error:
        raise Failure(f"the timer did not start: {error}")
    text = log.read_text()
    if result.returncode != 0:
        errors = [line for line in text.splitlines() if "rror" in line][:3]
        raise Failure(f"the timer exited with {result.returncode} (see {log}): {' | '.join(errors)}")
    return log, text


def warnings(text):
    return [line for line in text.splitlines() if re.match(r"^\s*(\[?WARNING|Warning|\[?ERROR|Error)", line)]


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        delay, pin, slack = line.split()
        slacks[(delay, pin)] = float(slack)
    if not slacks:
        raise Failure(f"{path}: no endpoints timed")
    return slacks


def check_spef(arguments, work):
    log, text = run_timer(arguments.timer, work, "spef", arguments.liberty, arguments.netlist,
                          spef=arguments.spef)
    faults = warnings(text)
    open_pins = open_outputs(arguments.netlist, arguments.liberty)
    for kind in ("unannotated", "partially unannotated"):
        found = re.search(rf"^Found (\d+) {kind} drivers\.?$(.*?)(?=^Found |\Z)", text, flags=re.M | re.S)
        if not found:
            faults.append(f"no count of {kind} drivers in the log")
            continue
        listed = [line.strip() for line in found.group(2).splitlines() if re.match(r"^\s*\S+/\S+\s*$", line)]
        if len(listed) != int(found.group(1)):
            faults.append(f"{found.group(1)} {kind} drivers, {len(listed)} listed")
        # An output left open has no net and so no parasitics (the spare cells)
        others = [pin for pin in listed if kind != "unannotated" or pin not in open_pins]
        if others:
            faults.append(f"{len(others)} {kind} drivers, such as {others[0]}")
    return log, faults, f"every driver annotated but {len(open_pins)} open outputs, no unmatched name"


def open_outputs(netlist, liberty):
    """Output pins that the netlist leaves unconnected, as instance/pin."""
    outputs = {}
    for path in liberty:
        cell = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs.setdefault(cell, set()).add(pin)
    text = Path(netlist).read_text()
    found = set()
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
        connected = set(re.findall(r"\.(\w+)\s*\(", body))
        for pin in outputs.get(master, ()):
            if pin not in connected:
                found.add(f"{name.strip().lstrip(chr(92))}/{pin}")
    return found


def check_sdc(arguments, work):
    slacks = str(work / "view.slacks") if arguments.reference else ""
    log, text = run_timer(arguments.timer, work, "sdc", arguments.liberty, arguments.netlist,
                          sdc=arguments.sdc, slacks=slacks)
    faults = warnings(text)
    if not re.search(r"^clocks: \S", text, flags=re.M):
        faults.append("no clock defined")
    summary = "no unmatched object"
    if arguments.reference and not faults:
        reference_slacks = str(work / "reference.slacks")
        run_timer(arguments.timer, work, "reference", arguments.liberty, arguments.netlist,
                  sdc=arguments.reference, slacks=reference_slacks)
        view = read_slacks(slacks)
        reference = read_slacks(reference_slacks)
        for key in sorted(set(view) | set(reference)):
            if key not in view:
                faults.append(f"{key[0]} endpoint {key[1]} timed by {arguments.reference} only")
            elif key not in reference:
                faults.append(f"{key[0]} endpoint {key[1]} timed by {arguments.sdc} only")
            elif abs(view[key] - reference[key]) > SLACK_TOLERANCE:
                faults.append(f"{key[0]} endpoint {key[1]}: slack {view[key]:.4f} against "
                              f"{reference[key]:.4f} with {arguments.reference}")
        summary += f", {len(view)} endpoint slacks equal to those of {arguments.reference}"
    return log, faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--reference", help="constraints whose endpoint slacks the --sdc file must give")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    if bool(arguments.spef) == bool(arguments.sdc):
        raise Failure("give --spef or --sdc")
    target = arguments.spef or arguments.sdc
    for path in [arguments.netlist, target, *arguments.liberty] + ([arguments.reference] if arguments.reference else []):
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    log, faults, summary = (check_spef if arguments.spef else check_sdc)(arguments, work)
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"read_back: {target}: {len(faults)} faults (see {log})")
        return 1
    print(f"read_back: {target}: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"read_back: {failure}")
        sys.exit(1)
