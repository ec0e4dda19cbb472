#!/usr/bin/env python3
"""Code-phase figures of the tracking channel from the records of the tracking-figures runs."""

import argparse
import json
import re
import sys
from pathlib import Path

CODE_CHIPS = 1023
CODE_STEP = 330357259
FRACTION = 2**32
PHASE_SPAN = CODE_CHIPS * FRACTION
PERIOD_CYCLES = PHASE_SPAN / CODE_STEP
SAMPLES_PER_CODE = 2046
LATCH_DELAY = 2

# Until the first dump the code step is CODE_STEP exactly (no Doppler, zero
# correction in the record), so tags this close to the alignment count whole steps.
EXACT_CYCLES = 13000
FIRST_FIGURE_PERIOD = 7

RECORD_FORMS = {
    "ORIGIN": r"cycle=(?P<cycle>\d+)",
    "TAG": r"slot=(?P<slot>\d+) valid=(?P<valid>[01]) lost=(?P<lost>[01]) epoch=(?P<epoch>\d+) "
           r"cycles=(?P<cycles>\d+) chips=(?P<chips>\d+) fraction=(?P<fraction>\d+) carrier=(?P<carrier>\d+)",
    "RESULT": r"slot=(?P<slot>\d+) link=(?P<link>\d+) flags=(?P<flags>\d+) index=(?P<index>\d+) "
              r"metric=(?P<metric>\d+) sum=(?P<sum>\d+)",
    "PLAYED": r"samples=(?P<sample>\d+) strobes=(?P<strobe>\d+) stops=(?P<stop>\d+) resets=(?P<reset>\d+)",
    "DONE": r"cycle=(?P<cycle>\d+)",
}
EVENT_FORM = re.compile(r"(?P<cycle>\d+) (?P<kind>sample|strobe|stop|reset) (?P<value>[0-9a-f]{4})")


class Failure(Exception):
    pass


# READING
def read_record(path):
    if not path.is_file():
        raise Failure(f"missing burst: no {path}")
    lines = {key: [] for key in RECORD_FORMS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, rest = line.partition(" ")
        match = re.fullmatch(RECORD_FORMS[key], rest) if key in RECORD_FORMS else None
        if not match:
            raise Failure(f"{path}:{number}: cannot read the line: {line!r}")
        lines[key].append({name: int(value) for name, value in match.groupdict().items()})
    for key in ("ORIGIN", "PLAYED", "DONE"):
        if len(lines[key]) != 1:
            raise Failure(f"{path}: {len(lines[key])} {key} lines, the run did not end normally")
    return lines


def read_events(path):
    if not path.is_file():
        raise Failure(f"missing burst: no {path}")
    events = {"sample": [], "strobe": [], "stop": [], "reset": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = EVENT_FORM.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot read the line: {line!r}")
        events[match["kind"]].append(int(match["cycle"]))
    return events


class Run:
    def __init__(self, folder):
        self.name = str(folder)
        meta = folder / "run.json"
        if not meta.is_file():
            raise Failure(f"missing burst: no {meta}")
        try:
            self.meta = json.loads(meta.read_text())
        except json.JSONDecodeError as error:
            raise Failure(f"{meta}: {error}")
        self.events = read_events(folder / "events.txt")
        record = read_record(folder / "record.txt")
        self.origin = record["ORIGIN"][0]["cycle"]
        played = record["PLAYED"][0]
        for kind, cycles in self.events.items():
            if played[kind] != len(cycles):
                raise Failure(f"{self.name}: the bench played {played[kind]} {kind} events of {len(cycles)}")
        self.results = record["RESULT"]
        self.tags = record["TAG"]
        if not self.tags:
            raise Failure(f"{self.name}: no tags")
        self.latch_tags()
        self.sample_cycles = [self.origin + cycle for cycle in self.events["sample"]]

    def latch_tags(self):
        """Each tag gets the latch cycle of its strobe; the epoch count restarts at a core reset."""
        expected = []
        resets = sorted(self.events["reset"])
        count = 0
        segment = 0
        for cycle in sorted(self.events["strobe"]):
            while segment < len(resets) and resets[segment] < cycle:
                segment += 1
                count = 0
            count += 1
            expected.append((self.origin + cycle + LATCH_DELAY, count))
        if len(self.tags) != len(expected):
            raise Failure(f"{self.name}: {len(self.tags)} tags for {len(expected)} strobes")
        for tag, (latch, epoch) in zip(self.tags, expected):
            if tag["epoch"] != epoch % 65536:
                raise Failure(f"{self.name}: tag with epoch {tag['epoch']} where {epoch} was due")
            tag["latch"] = latch
            tag["phase"] = tag["chips"] * FRACTION + tag["fraction"]

    def detection(self, slot):
        found = [result for result in self.results if result["slot"] == slot]
        if len(found) != 1 or not found[0]["flags"] & 1:
            raise Failure(f"{self.name}: slot {slot} has no detected search result")
        return found[0]


# ALIGNMENT AND DELAY
def phases(tag):
    return (tag["cycles"], tag["chips"], tag["fraction"], tag["carrier"])


def alignment(run, stream, tags):
    """The aligning sample's cycle, and the delay of each tag in the first code period.

    A tag's phase counts whole code steps from the cycle in which it was zero. The
    aligning sample is the chip-0 sample of the detected lag nearest that cycle, and
    the delay is the number of cycles by which the tag's sample precedes its latch."""
    result = run.detection(stream)
    first = run.meta["streams"][stream]["first"]
    count = run.meta["burst"] * 1024
    samples = [cycle for cycle in run.sample_cycles if first <= cycle - run.origin][:count]
    start = (run.meta["offset"] + result["index"]) % SAMPLES_PER_CODE
    candidates = [samples[index] for index in range(start, count, SAMPLES_PER_CODE)]
    steps, rest = divmod(tags[0]["phase"], CODE_STEP)
    if rest:
        raise Failure(f"{run.name}: the first tag after the alignment (latch {tags[0]['latch']}) is not a whole "
                      f"number of code steps")
    zero = tags[0]["latch"] - steps
    aligned = min(candidates, key=lambda cycle: abs(cycle - zero))
    if abs(zero - aligned) > 3:
        raise Failure(f"{run.name}: no aligning sample near cycle {zero}")
    delays = []
    for tag in tags:
        if tag["latch"] - aligned >= EXACT_CYCLES:
            break
        steps, rest = divmod(tag["phase"], CODE_STEP)
        if rest:
            raise Failure(f"{run.name}: tag latched {tag['latch'] - aligned} cycles after the alignment is not "
                          f"a whole number of code steps")
        delays.append(tag["latch"] - steps - aligned)
    return aligned, delays


# TRACKING ERROR
def track_errors(run):
    tags = run.tags
    first_moving = next((k for k, tag in enumerate(tags) if any(phases(tag))), None)
    if first_moving is None:
        raise Failure(f"{run.name}: no tag after the alignment")
    aligned, delays = alignment(run, 0, tags[first_moving:])
    last = run.origin + run.meta["streams"][0]["last"]
    signal = run.meta
    c0 = run.origin + signal["streams"][0]["c0"]             # cycle of the sample that lies tau into chip 0
    errors = []
    for tag in tags[first_moving:]:
        if tag["latch"] > last:
            break
        if (tag["latch"] - aligned) / PERIOD_CYCLES < FIRST_FIGURE_PERIOD:
            continue
        theta = signal["rho"] * (tag["latch"] - c0) + signal["tau"]
        error = (tag["phase"] / FRACTION - theta + CODE_CHIPS / 2) % CODE_CHIPS - CODE_CHIPS / 2
        errors.append(error)
    if not errors:
        raise Failure(f"{run.name}: no tags from code period {FIRST_FIGURE_PERIOD} on")
    index = run.detection(0)["index"]
    return {"errors": errors, "delays": delays, "zero_before": first_moving, "lag_off": index != signal["lag"]}


# BURST END
def burst_end(run, stream):
    """Stop cycle and first low cycle of tracking valid, both relative to the last sample."""
    last = run.origin + run.meta["streams"][stream]["last"]
    window = [tag for tag in run.tags if abs(tag["latch"] - last) <= 8]
    hold = phases(window[-1]) if window else None
    start = len(window)
    while start > 0 and phases(window[start - 1]) == hold:
        start -= 1
    if start == 0:
        raise Failure(f"{run.name}: no moving tag before the end of burst {stream}")
    before, after = window[start - 1], window[start]
    steps = ((after["phase"] - before["phase"]) % PHASE_SPAN) / CODE_STEP
    if abs(steps - round(steps)) > 0.01:
        raise Failure(f"{run.name}: the phase moved {steps:.3f} code steps before the stop")
    stop = before["latch"] + round(steps)
    valid = [tag["valid"] for tag in window]
    if valid != sorted(valid, reverse=True) or 0 not in valid or 1 not in valid:
        raise Failure(f"{run.name}: tracking valid does not fall once at the end of burst {stream}: {valid}")
    high = max(tag["latch"] for tag in window if tag["valid"])
    low = min(tag["latch"] for tag in window if not tag["valid"])
    return {"stop": stop - last, "low_after": high + 1 - last, "low_by": low - last, "stop_cycle": stop,
            "hold": hold}


def end_figures(run):
    ends = [burst_end(run, stream) for stream in (0, 1)]
    stops = {end["stop"] for end in ends}
    if len(stops) != 1:
        raise Failure(f"{run.name}: the channel stops at X{sorted(stops)} in different bursts")
    low_after = max(end["low_after"] for end in ends)
    low_by = min(end["low_by"] for end in ends)
    if low_after != low_by:
        raise Failure(f"{run.name}: tracking valid falls between X+{low_after} and X+{low_by}")

    # held phases from the first stop to the next alignment
    first_end = ends[0]
    later = [tag for tag in run.tags if tag["latch"] >= first_end["stop_cycle"]]
    moving = next((k for k, tag in enumerate(later) if phases(tag) != first_end["hold"]), None)
    if moving is None:
        raise Failure(f"{run.name}: the phases never moved after the first burst")
    aligned, delays = alignment(run, 1, later[moving:])
    early = [tag for tag in later[moving:] if tag["latch"] < aligned]
    if early:
        raise Failure(f"{run.name}: phases changed in cycle {early[0]['latch']}, before the alignment")

    # zero after the core reset
    reset = run.origin + max(run.events["reset"])
    after_reset = [tag for tag in run.tags if tag["latch"] > reset]
    if not after_reset or any(any(phases(tag)) for tag in after_reset):
        raise Failure(f"{run.name}: phases not zero after the core reset")
    return {"stop": stops.pop(), "valid_low": low_after, "held": moving,
            "held_until": aligned - (run.origin + run.meta["streams"][0]["last"]), "delays": delays,
            "after_reset": len(after_reset)}


# REPORT
def case_label(meta):
    shape = "rectangular" if meta["width"] == 0 else f"smoothed over {meta['width']:g} chip"
    return shape, f"{meta['noise']:g}"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the runs, one NAME/SEED folder each")
    parser.add_argument("--case", action="append", default=[], help="NAME=BURSTS, bursts numbered from 1")
    parser.add_argument("--end", help="folder of the burst end run")
    parser.add_argument("--title", default="Tracking figures", help="first line of the report")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()
    work = Path(arguments.work)

    cases = []
    for case in arguments.case:
        name, _, count = case.partition("=")
        if not name or not count.isdigit() or int(count) < 1:
            raise Failure(f"bad case {case!r}, NAME=BURSTS expected")
        cases.append((name, count))
    folders = [work / name / str(seed) for name, count in cases for seed in range(1, int(count) + 1)]
    for folder in folders + ([Path(arguments.end)] if arguments.end else []):
        for file in ("run.json", "events.txt", "record.txt"):
            if not (folder / file).is_file():
                raise Failure(f"missing burst: no {folder / file}")

    # TRACKING ERROR
    lines = [arguments.title, ""]
    if cases:
        header = f"{'chips':<24} {'noise':>5} {'bursts':>6} {'tags':>6} {'lowest':>7} {'highest':>7} {'lag off':>7}"
        lines += ["Latched code phase against the code phase of the sample given in the latch cycle, in chips "
                  f"(negative: behind), from code period {FIRST_FIGURE_PERIOD} after the alignment on:", "",
                  header, "-" * len(header)]
    delays = []
    delay_runs = 0
    zero_tags = 0
    for name, count in cases:
        errors = []
        lag_off = 0
        labels = set()
        for seed in range(1, int(count) + 1):
            run = Run(work / name / str(seed))
            if run.meta["kind"] != "track":
                raise Failure(f"{run.name} is not a tracking run")
            figures = track_errors(run)
            errors += figures["errors"]
            delays += figures["delays"]
            delay_runs += 1
            zero_tags += figures["zero_before"]
            lag_off += figures["lag_off"]
            labels.add(case_label(run.meta))
        if len(labels) != 1:
            raise Failure(f"case {name} mixes signals: {sorted(labels)}")
        shape, noise = labels.pop()
        lines.append(f"{shape:<24} {noise:>5} {count:>6} {len(errors):>6} {min(errors):>+7.3f} {max(errors):>+7.3f} "
                     f"{lag_off:>7}")
    if cases:
        lines += ["", "lag off: bursts whose detected lag was one sample from the signal's"]

    # BURST END AND DELAY
    if arguments.end:
        end = end_figures(Run(Path(arguments.end)))
        delays += end["delays"]
        delay_runs += 1
        lines += ["", "Burst end, last sample given in cycle X (two bursts, strobes on both parities):",
                  f"  channel stops in cycle X+{end['stop']}, tracking valid low from cycle X+{end['valid_low']}",
                  f"  phases held in {plural(end['held'], 'tag')} from cycle X+{end['stop']} through the next "
                  f"guard and search, up to its alignment in cycle X+{end['held_until']}",
                  f"  phases zero after the core reset ({plural(end['after_reset'], 'tag')})"]

    if delays:
        values = sorted(set(delays))
        if len(values) != 1:
            raise Failure(f"the code-phase delay differs between tags: {values} core cycles")
        lines += ["", f"Code-phase delay from a port sample to its tag: {values[0]} core cycles "
                      f"({plural(len(delays), 'tag')} in the first code period of {plural(delay_runs, 'burst')})"]
    if zero_tags:
        lines.append(f"Phases zero from the power-on reset to the first alignment ({plural(zero_tags, 'tag')})")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"tracking_figures: {failure}")
        sys.exit(1)
