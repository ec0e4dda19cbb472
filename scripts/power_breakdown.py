#!/usr/bin/env python3
"""Sign-off power by group and by unit, and the measured enable duty of every clock gate."""

import argparse
import csv
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from power_inputs import Failure, Library, Netlist, activity_key, lookup, read_activity, read_instances, unit_of

GROUPS = ["flip-flops", "clock tree buffers", "clock gates", "other logic", "SRAM macros"]
COLUMNS = ["flip-flops", "clock tree", "gates", "logic", "SRAM"]
NO_UNIT = "(no unit)"


def clock_network(netlist):
    """Buffers and inverters of the clock trees, and the sinks below each tree net."""
    # Clock pins of registers and gates, traced back through the tree to its ports
    sources = set()
    for name, (kind, pins) in netlist.instances.items():
        cell = netlist.cell(name)
        if cell and (cell.register or cell.gate) and cell.clock_pin in pins:
            net = pins[cell.clock_pin]
            while True:
                net, _ = netlist.root(net)
                driver = netlist.drivers.get(net)
                if driver and netlist.cell(driver[0]).gate:
                    net = netlist.instances[driver[0]][1][netlist.cell(driver[0]).clock_pin]
                    continue
                break
            driver = netlist.drivers.get(net)
            if driver is None or netlist.cell(driver[0]).inputs:
                sources.add(net)

    # Forward from the ports through buffers, inverters and gates
    buffers = set()
    sinks = defaultdict(list)
    pending = deque(sorted(sources))
    seen = set(pending)
    while pending:
        net = pending.popleft()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            pins = netlist.instances[name][1]
            onward = None
            if cell and cell.single_stage():
                buffers.add(name)
                onward = pins.get(cell.outputs[0])
            elif cell and cell.gate and pin == cell.clock_pin:
                onward = pins.get(cell.gated_pin)
            sinks[net].append(name)
            if onward and onward not in seen:
                seen.add(onward)
                pending.append(onward)
    return sources, buffers, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same run")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--activity", required=True, help="per-pin activity of the workload run")
    parser.add_argument("--estimate", help="bank table of the power estimate (CSV)")
    parser.add_argument("--estimate-registers", help="register to bank list of the power estimate")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if bool(arguments.estimate) != bool(arguments.estimate_registers):
        raise Failure("--estimate and --estimate-registers go together")

    library = Library(arguments.liberty)
    netlist = Netlist(arguments.netlist, library)
    activity = read_activity(arguments.activity)
    power = read_instances(arguments.instances)
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise Failure(f"{arguments.instances}: no power for {len(missing)} instances of the netlist, {missing[0]} first")
    for name, row in power.items():
        if name not in netlist.instances:
            cell = library.cells.get(row[0])
            if cell is None or cell.outputs:
                raise Failure(f"{arguments.netlist}: no instance {name} ({row[0]}) of the power table")

    sources, buffers, sinks = clock_network(netlist)
    if not sources:
        raise Failure(f"{arguments.netlist}: no clocked registers")

    # GROUPS
    group_of = {}
    for name, row in power.items():
        cell = library.cells.get(row[0])
        if cell is None:
            group_of[name] = "SRAM macros"
        elif cell.gate:
            group_of[name] = "clock gates"
        elif cell.register:
            group_of[name] = "flip-flops"
        elif name in buffers:
            group_of[name] = "clock tree buffers"
        else:
            group_of[name] = "other logic"

    # UNITS
    # Named instances take their top-level prefix. Other logic takes the unit of
    # the nearest named instance that it feeds, and each clock tree buffer is
    # shared out by the units of the sinks below it.
    owner = {name: unit_of(name) for name in netlist.instances if unit_of(name)}
    pending = deque(sorted(owner))
    while pending:
        name = pending.popleft()
        for pin, net in netlist.instances[name][1].items():
            driver = netlist.drivers.get(net)
            if driver and driver[0] not in owner and driver[0] not in buffers and net not in sinks:
                owner[driver[0]] = owner[name]
                pending.append(driver[0])
    below = {}

    def units_below(net, trail=()):
        if net in below:
            return below[net]
        found = Counter()
        for name in sinks.get(net, []):
            cell = netlist.cell(name)
            pins = netlist.instances[name][1]
            onward = None
            if cell and cell.single_stage():
                onward = pins.get(cell.outputs[0])
            elif cell and cell.gate and pins.get(cell.clock_pin) == net:
                onward = pins.get(cell.gated_pin)
            if onward and onward not in trail:
                found.update(units_below(onward, trail + (net,)))
            else:
                found[owner.get(name, NO_UNIT)] += 1
        below[net] = found
        return found

    table = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    for name, row in power.items():
        group = group_of[name]
        counts[group] += 1
        if group == "clock tree buffers":
            pins = netlist.instances[name][1]
            shares = units_below(pins.get(netlist.cell(name).outputs[0]))
            weight = sum(shares.values())
            for unit, count in shares.items():
                table[unit][group] += row[4] * count / weight
            if not weight:
                table[NO_UNIT][group] += row[4]
        else:
            table[owner.get(name, NO_UNIT)][group] += row[4]
    total = sum(row[4] for row in power.values())

    # CLOCK GATES
    bank_of = {}
    banks = {}
    if arguments.estimate:
        try:
            with open(arguments.estimate_registers) as handle:
                bank_of = {row["register"]: row["bank"] for row in csv.DictReader(handle)}
            with open(arguments.estimate) as handle:
                banks = {row["bank"]: row for row in csv.DictReader(handle)}
        except (OSError, KeyError) as error:
            raise Failure(f"cannot read the estimate: {error}")
        if not bank_of or not banks:
            raise Failure("the estimate lists no banks")
    gates = []
    for name in sorted(netlist.instances):
        cell = netlist.cell(name)
        if not (cell and cell.gate):
            continue
        pins = netlist.instances[name][1]
        clock = lookup(activity, activity_key(name, cell.clock_pin), "gate clock")[0]
        gated = lookup(activity, activity_key(name, cell.gated_pin), "gated clock")[0]
        enable = lookup(activity, activity_key(name, cell.enable_pin), "gate enable")
        registers = []
        pending = deque([pins.get(cell.gated_pin)])
        while pending:
            net = pending.popleft()
            for sink in sinks.get(net, []):
                sink_cell = netlist.cell(sink)
                if sink_cell and sink_cell.single_stage():
                    pending.append(netlist.instances[sink][1].get(sink_cell.outputs[0]))
                elif sink_cell and sink_cell.register:
                    registers.append(sink)
        match = "-"
        estimated = "-"
        if bank_of and registers:
            bank, count = Counter(bank_of.get(register, "-") for register in registers).most_common(1)[0]
            if bank != "-" and count * 2 > len(registers) and count * 2 > int(banks[bank]["registers"]):
                match = bank
                estimated = f"{float(banks[bank]['duty']):.4f}"
        gates.append((name, owner.get(name, NO_UNIT), netlist.clock_source(pins[cell.clock_pin]), len(registers),
                      enable[1], enable[0], gated / clock if clock else 0.0, power[name][4], match, estimated))

    lines = [
        "Power by group and unit",
        "",
        f"power       {arguments.instances}",
        f"netlist     {arguments.netlist}",
        f"activity    {arguments.activity}",
        f"clocks      {', '.join(sorted(sources))}",
        "",
        "GROUPS",
        "",
        f"{'group':20s} {'cells':>7s} {'mW':>8s} {'share':>6s}",
    ]
    for group in GROUPS:
        value = sum(table[unit][group] for unit in table)
        lines.append(f"{group:20s} {counts[group]:7d} {value * 1e3:8.3f} {value / total:6.1%}")
    lines.append(f"{'total':20s} {sum(counts.values()):7d} {total * 1e3:8.3f}")
    lines += [
        "",
        "UNITS",
        "",
        "Logic without a hierarchical name is counted in the unit of the nearest named cell that it feeds,",
        "and each clock tree buffer is shared out by the units of the sinks below it.",
        "",
        f"{'unit':20s} " + " ".join(f"{label:>11s}" for label in COLUMNS) + f" {'total mW':>9s}",
    ]
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        lines.append(f"{unit:20s} " + " ".join(f"{table[unit][group] * 1e3:11.3f}" for group in GROUPS)
                     + f" {sum(table[unit].values()) * 1e3:9.3f}")
    lines += [
        "",
        "CLOCK GATES",
        "",
        "The enable duty is the share of time that the gate's enable pin is high; the clocked share is",
        "its gated clock's edges over its clock's. The estimate's bank and duty are given where one bank",
        "holds most of the gate's registers and the gate most of the bank's.",
        "",
        f"{'gate':40s} {'unit':16s} {'clock':16s} {'regs':>5s} {'enable':>8s} {'toggles/s':>10s} "
        f"{'clocked':>8s} {'uW':>7s} {'bank':>5s} {'estimate':>8s}",
    ]
    for name, unit, clock, count, duty, toggles, clocked, watts, match, estimated in gates:
        lines.append(f"{name:40s} {unit:16s} {clock:16s} {count:5d} {duty:8.4f} {toggles:10.4g} {clocked:8.4f} "
                     f"{watts * 1e6:7.2f} {match:>5s} {estimated:>8s}")
    if not gates:
        lines.append("(no clock gates)")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"power_breakdown: {total * 1e3:.3f} mW in {len(power)} instances, {len(gates)} clock gates")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
