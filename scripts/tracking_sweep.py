#!/usr/bin/env python3
"""Range of the tracking channel's code-phase error over every lag, aligning position and sample
timing, for rectangular chips at a quarter of full scale and carrier phase zero without noise or
Doppler, and its check against the RTL bench. At carrier phase zero the mixed samples have no
quadrature part and the carrier loop stays at rest, so only code_shift of the LOOP word acts; the
channel below models no carrier loop and holds for that input only."""

import argparse
import json
import math
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

from tracking_figures import Failure, Run
from tracking_stream import CODES

CODE_CHIPS = 1023
CODE_STEP = 330357259
FRACTION = 2**32
SPAN = CODE_CHIPS * FRACTION
RHO = CODE_STEP / FRACTION
SAMPLE_CYCLES = 133.0 / 20.46
PERIOD_CYCLES = SPAN / CODE_STEP
SAMPLES_PER_CODE = 2046
LEVEL = 32
LOOP_WORD = 0x1637
UPDATE_DELAY = 7                         # wrap cycle to the first cycle of the new code step
WIDTH = SAMPLES_PER_CODE + 6             # samples looked at per code period
OFFSET = 100
LATCH_DELAY = 2

# 2,046 samples take exactly 13,300 cycles, so the cycles of the samples after the
# aligning one depend only on its sub-cycle phase, in 1,023 classes.
TIMING_CLASSES = 1023

FIRST_BIN = 7
LAST_BIN = 8                             # the figure covers code periods 7 to 9 after the alignment
SHORT_PERIODS = 10
LONG_PERIODS = 126                       # 255 x 1,024 samples track for at most 125.9 periods
LAG_LIMIT = 800
INSIDE = (0.05, 0.45)                    # aligning positions at which the search never took another sample
MAIN_CLASSES = range(TIMING_CLASSES)
LONG_CLASSES = range(8, TIMING_CLASSES, 16)
ALL_STATES = range(1024)

# Search map: lags, chip-0 positions near both ends of the chip, timing classes
MAP_LAGS = range(-1000, 1001, 10)
MAP_POSITIONS = [0.0, 0.01, 0.02, 0.03, 0.04, 0.05, 0.06, 0.44, 0.45, 0.46, 0.47, 0.48, 0.49, 0.4999]
MAP_TIMINGS = [0.125, 0.375, 0.625, 0.875]

# Bench runs
STROBE_EVERY = 257
STROBE_FIRST = 20000
STROBE_CLEAR = 12
TAG_MARGIN = 1e-4
CONFIRM_LAGS = [300, 777] + list(range(101, LAG_LIMIT, 37))
ALIGN_PERIODS = 2                        # code periods from the chip-0 sample in the window to the aligning one


# MODEL PIECES
def load_model(folder):
    sys.path.insert(0, str(folder))
    global code, fixed, loader, peak, tracking, transform
    from ranging_model import code, fixed, loader, peak, tracking, transform


def code_signs(state):
    return np.where(np.array(code.gold_code(state)) == 1, -1, 1).astype(np.int64)


def mixed_level():
    """The mixer output for a +LEVEL and a -LEVEL sample at carrier phase 0."""
    plus = fixed.saturate(fixed.round_shift(LEVEL * fixed.PHASOR_COS[0], 3), fixed.SAMPLE_BITS)
    minus = fixed.saturate(fixed.round_shift(-LEVEL * fixed.PHASOR_COS[0], 3), fixed.SAMPLE_BITS)
    if minus != -plus:
        raise Failure(f"the mixer is not symmetric at this level: {plus} and {minus}")
    return plus


def check_loop_rule(mixed, shifts):
    """The batch loop update below against the model's loop_update, on dumps of this input."""
    rng = np.random.default_rng(5)
    state = tracking.LoopState()
    correction = 0
    for _ in range(200):
        early, late = (int(x) * mixed for x in rng.integers(-SAMPLES_PER_CODE, SAMPLES_PER_CODE, 2))
        prompt = int(rng.integers(1, SAMPLES_PER_CODE)) * mixed
        state = tracking.loop_update(state, (early, 0, prompt, 0, late, 0), 0, shifts)
        error = abs(early) - abs(late)
        correction += error >> (shifts.code + 4)
        step = CODE_STEP + correction + (error >> shifts.code)
        if (state.code_correction, state.code_step) != (correction, step):
            raise Failure("the batch loop update differs from the model's loop_update")


# CHANNEL
def track(signs, position, timing, periods, mixed, code_shift):
    """Code NCO phase of a batch of channels after alignment, as anchors (cycle, phase, step).

    Sample j after the aligning one comes in cycle floor(timing + j * SAMPLE_CYCLES) and
    carries the chip at code phase position + RHO * cycle. The phase is zero in the aligning
    cycle and gains the step of each cycle; the step changes UPDATE_DELAY cycles after a wrap."""
    count = len(position)
    extended = np.tile(signs, periods + 3)
    position = np.asarray(position, float)[:, None]
    timing = np.asarray(timing, float)[:, None]
    first = np.zeros(count, np.int64)
    anchor = np.zeros(count, np.int64)
    phase = np.zeros(count, np.int64)
    step_before = np.full(count, CODE_STEP, np.int64)
    step = np.full(count, CODE_STEP, np.int64)
    correction = np.zeros(count, np.int64)
    anchors, phases, steps = [anchor], [phase], [step]
    column = np.arange(WIDTH)
    for period in range(1, periods + 1):
        wrap = anchor + (period * SPAN - phase + step - 1) // step
        index = first[:, None] + column
        cycle = (timing + index * SAMPLE_CYCLES).astype(np.int64)
        inside = cycle < wrap[:, None]
        if inside[:, -1].any():
            raise Failure("a code period holds more samples than the batch window")

        # local phase; only the first two samples of a period can precede the step change
        offset = cycle - anchor[:, None]
        local = phase[:, None] + offset * step[:, None]
        local[:, :2] += np.minimum(offset[:, :2], 0) * (step_before - step)[:, None]

        # early and late chips; in the first chip the late chip is the prompt chip
        half = local >> 31
        early = ((half + 1) >> 1) + CODE_CHIPS
        late = early - 1
        if period == 1:
            late += half == 0
        signal = extended[(RHO * cycle + position + CODE_CHIPS).astype(np.int64)] * inside
        error = mixed * (np.abs((signal * extended[early]).sum(1)) - np.abs((signal * extended[late]).sum(1)))

        # loop update and the new anchor
        correction = correction + (error >> (code_shift + 4))
        new_step = CODE_STEP + correction + (error >> code_shift)
        new_anchor = wrap + UPDATE_DELAY
        phase = phase + (new_anchor - anchor) * step
        anchor = new_anchor
        step_before, step = step, new_step
        first = first + inside.sum(1)
        anchors.append(anchor)
        phases.append(phase)
        steps.append(step)
    return np.array(anchors).T, np.array(phases).T, np.array(steps).T


def phase_at(anchors, phases, steps, cycles):
    """Phase of each channel at cycles (count, K) after the aligning cycle."""
    rows = np.arange(len(anchors))[:, None]
    segment = np.stack([np.searchsorted(anchors[k], cycles[k], side="right") - 1 for k in range(len(anchors))])
    return phases[rows, segment] + (cycles - anchors[rows, segment]) * steps[rows, segment]


def error_bins(anchors, phases, steps, position, bins):
    """Lowest and highest error (chips) of each code period after the alignment, with their cycles.

    The error is linear between anchors, so over the cycles of a bin it is extreme at an
    anchor or at the first or last cycle of the bin."""
    count = len(anchors)
    edges = np.ceil(np.arange(bins + 1) * PERIOD_CYCLES).astype(np.int64)
    candidates = np.concatenate([anchors, np.broadcast_to(edges, (count, bins + 1)),
                                 np.broadcast_to(edges[1:] - 1, (count, bins))], axis=1)
    value = phase_at(anchors, phases, steps, candidates)
    error = (value - CODE_STEP * candidates) / FRACTION - np.asarray(position, float)[:, None]
    where = np.searchsorted(edges, candidates, side="right") - 1
    low = np.empty((count, bins))
    high = np.empty((count, bins))
    low_cycle = np.empty((count, bins), np.int64)
    high_cycle = np.empty((count, bins), np.int64)
    rows = np.arange(count)
    for k in range(bins):
        inside = where == k
        lowest = np.where(inside, error, np.inf).argmin(1)
        highest = np.where(inside, error, -np.inf).argmax(1)
        low[:, k], high[:, k] = error[rows, lowest], error[rows, highest]
        low_cycle[:, k], high_cycle[:, k] = candidates[rows, lowest], candidates[rows, highest]
    return low, high, low_cycle, high_cycle


def sweep_job(job):
    state, position, timing, periods, mixed, code_shift = job
    anchors, phases, steps = track(code_signs(state), position, timing, periods, mixed, code_shift)
    return error_bins(anchors, phases, steps, position, periods)


class Sweeper:
    def __init__(self, pool, mixed, code_shift):
        self.pool = pool
        self.mixed = mixed
        self.code_shift = code_shift
        self.points = 0
        self.periods = 0

    def run(self, points, periods, chunk=1024):
        """points: list of (state, position, timing); returns low, high, low_cycle, high_cycle per point."""
        by_state = {}
        for number, (state, position, timing) in enumerate(points):
            by_state.setdefault(state, []).append((number, position, timing))
        jobs, order = [], []
        for state, items in by_state.items():
            for start in range(0, len(items), chunk):
                part = items[start:start + chunk]
                jobs.append((state, np.array([p for _, p, _ in part]), np.array([t for _, _, t in part]),
                             periods, self.mixed, self.code_shift))
                order.append([n for n, _, _ in part])
        results = self.pool.map(sweep_job, jobs)
        out = [np.empty((len(points), periods)) for _ in range(2)] + \
              [np.empty((len(points), periods), np.int64) for _ in range(2)]
        for numbers, result in zip(order, results):
            for target, part in zip(out, result):
                target[numbers] = part
        self.points += len(points)
        self.periods += len(points) * periods
        return out


def timing_of(timing_class):
    return (timing_class + 0.5) / TIMING_CLASSES


def band_mean(position, timing):
    """Mean code phase of the samples that share the aligning sample's chip half, against its own."""
    return position + RHO * (timing - 0.5)


# SEARCH MAP
def capture(signs, lag, tau, timing):
    """Mixed capture window of a stream whose chip-0 sample (number OFFSET + lag) lies tau into chip 0."""
    numbers = np.arange(SAMPLES_PER_CODE) - lag
    cycles = np.floor(timing + numbers * SAMPLE_CYCLES)
    levels = LEVEL * signs[np.floor(RHO * cycles + tau).astype(np.int64) % CODE_CHIPS]
    real = np.zeros(fixed.POINTS, np.int64)
    real[:SAMPLES_PER_CODE] = fixed.saturate(fixed.round_shift(levels * fixed.PHASOR_COS[0], 3), fixed.SAMPLE_BITS)
    return real, levels


def check_capture(signs, lag, tau, timing):
    real, levels = capture(signs, lag, tau, timing)
    words = [loader.join_sample(int(level), 0) for level in levels]
    model_real, model_imag = loader.load_capture(words, 0, 0)
    if not (np.array_equal(model_real, real) and not model_imag.any()):
        raise Failure("the capture window differs from the model's load_capture")


def map_job(job):
    state, lags = job
    signs = code_signs(state)
    spectrum = transform.code_spectrum(*code.code_points(state))
    zeros = np.zeros(fixed.POINTS, np.int64)
    rows = []
    for lag in lags:
        for tau in MAP_POSITIONS:
            for timing in MAP_TIMINGS:
                real, _ = capture(signs, lag, tau, timing)
                index = peak.peak_search(*transform.correlate(real, zeros, *spectrum))[0]
                pick = peak.signed_lag(index) - lag
                aligned = timing + pick * SAMPLE_CYCLES
                position = RHO * math.floor(aligned) + tau
                rows.append((state, lag, tau, timing, pick, position, aligned - math.floor(aligned)))
    return rows


def search_map(pool):
    check_capture(code_signs(CODES[0]), 300, 0.02, 0.375)
    jobs = [(state, list(MAP_LAGS)[k::4]) for state in CODES for k in range(4)]
    rows = np.array(sum(pool.map(map_job, jobs), []))
    mean = band_mean(rows[:, 5], rows[:, 6])
    right = (np.abs(rows[:, 4]) <= 1) & (mean > -0.25) & (mean < 0.75)
    return rows, mean, right


# REPORTING
def describe(point, value):
    state, position, timing = point
    return (f"{value:+.4f} chip (code_state 0x{state:03X}, aligning sample {position:+.4f} chip into chip 0, "
            f"timing class {int(timing * TIMING_CLASSES)})")


def ranked(points, level, count=20):
    """The worst points, one for each code state and timing class, worst first; level is side * value."""
    out, seen = [], set()
    for number in np.argsort(-level):
        state, position, timing = points[number]
        key = (state, int(timing * TIMING_CLASSES))
        if key not in seen:
            seen.add(key)
            out.append((float(level[number]), points[number]))
        if len(out) == count:
            break
    return out


def refine(sweeper, points, value, domain, side, bins, periods, lines, band=None):
    """Finer position grids around the worst points; returns the worst points, worst first.

    With band (code states, timing classes), the first step covers all of them within one coarse
    step of the worst position, because many classes can tie on the coarse grid."""
    rows = [["grid", "points", "worst"]]
    best = ranked(points, side * value)
    rows.append(["coarse", f"{len(points)}", f"{side * best[0][0]:+.4f}"])
    centres = [point for _, point in best[:12]]
    if band is not None:
        centre = best[0][1][1]
        trial = [(state, round(centre + offset, 6), timing_of(timing_class)) for state in band[0]
                 for timing_class in band[1] for offset in np.arange(-0.01, 0.0101, 0.002)
                 if domain(centre + offset, timing_of(timing_class))]
        level = side * value_of(sweeper.run(trial, periods), side, bins)
        found = ranked(trial, level)
        centres = [point for _, point in found[:12]]
        best = ranked([point for _, point in best + found], np.array([value for value, _ in best + found]))
        rows.append(["0.002 chip, all classes", f"{len(trial)}", f"{side * best[0][0]:+.4f}"])
    for span, step, classes in ((0.01, 0.002, 4), (0.002, 0.0005, 2), (0.0005, 0.0001, 1))[1 if band else 0:]:
        trial = []
        for state, position, timing in centres:
            centre_class = int(timing * TIMING_CLASSES)
            for timing_class in range(max(centre_class - classes, 0), min(centre_class + classes, TIMING_CLASSES - 1) + 1):
                for offset in np.arange(-span, span + step / 2, step):
                    candidate = (state, round(position + offset, 6), timing_of(timing_class))
                    if domain(candidate[1], candidate[2]):
                        trial.append(candidate)
        level = side * value_of(sweeper.run(trial, periods), side, bins)
        found = ranked(trial, level)
        centres = [point for _, point in found[:12]]
        best = ranked([point for _, point in best + found], np.array([value for value, _ in best + found]))
        rows.append([f"{step:g} chip, +-{classes} classes", f"{len(trial)}", f"{side * best[0][0]:+.4f}"])
    lines += table(rows)
    return [(side * value, point) for value, point in best]


def value_of(result, side, bins):
    low, high = result[0], result[1]
    return low[:, bins].min(1) if side < 0 else high[:, bins].max(1)


def table(rows):
    widths = [max(len(str(row[k])) for row in rows) for k in range(len(rows[0]))]
    text = ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return [text[0], "-" * len(text[0])] + text[1:]


# SWEEP
def sweep(arguments):
    load_model(arguments.model)
    shifts = tracking.LoopShifts.from_register(LOOP_WORD)
    mixed = mixed_level()
    check_loop_rule(mixed, shifts)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    lines = [f"Code-phase error of the tracking channel, LOOP 0x{LOOP_WORD:04X} (carrier_shift {shifts.carrier}, "
             f"integrator_shift {shifts.integrator}, code_shift {shifts.code}, lock_threshold "
             f"{shifts.lock_threshold}), rectangular chips at {LEVEL} LSB, carrier phase zero, no noise, "
             "no Doppler, record doppler, doppler_rate and word 3 zero", ""]
    with Pool(arguments.processes) as pool:
        sweeper = Sweeper(pool, mixed, shifts.code)

        # aligning positions that the search gives
        rows, mean, right = search_map(pool)
        lags = np.abs(rows[:, 1])
        near = right & (lags <= LAG_LIMIT)
        delta = max(0.0, -mean[near].min(), mean[near].max() - 0.5)
        delta = math.ceil(delta / 0.005) * 0.005
        lines += [f"Search map: {len(rows)} searches, lags {MAP_LAGS.start} to {MAP_LAGS.stop - 1} in steps of "
                  f"{MAP_LAGS.step}, {len(CODES)} code states, chip-0 sample {MAP_POSITIONS[0]:g} to "
                  f"{MAP_POSITIONS[6]:g} and {MAP_POSITIONS[7]:g} to {MAP_POSITIONS[-1]:g} chip into its chip, "
                  f"{len(MAP_TIMINGS)} timing classes", ""]
        band_rows = [["|lag|", "searches", "next", "before", "wrong chip", "band mean low", "band mean high"]]
        for low, high in ((0, 400), (400, 700), (700, 800), (800, 850), (850, 900), (900, 950), (950, 1001)):
            band = (lags >= low) & (lags < high)
            good = band & right
            if not good.any():
                continue
            band_rows.append([f"{low}-{high - 1}", int(band.sum()), int((good & (rows[:, 4] == 1)).sum()),
                              int((good & (rows[:, 4] == -1)).sum()), int((band & ~right).sum()),
                              f"{mean[good].min():+.4f}", f"{mean[good].max():+.4f}"])
        lines += table(band_rows)
        lines += ["", "next/before: the search took the sample after or before the chip-0 sample. Band mean: the "
                  "aligning sample's position less RHO/2 plus RHO times its sub-cycle phase.",
                  f"Lags up to {LAG_LIMIT}: band mean within {delta:.3f} chip of 0 to 0.5 chip.", ""]
        if (~right & near).any():
            raise Failure(f"the search took the wrong chip at a lag of {LAG_LIMIT} or less")
        np.savez(work / "search_map.npz", rows=rows)

        def domain(position, timing):
            mean_position = band_mean(position, timing)
            return 0.0 <= position < 0.5 or -delta <= mean_position <= 0.5 + delta

        def grid(states, classes, interior_step, edge_step):
            points = []
            for state in states:
                for timing_class in classes:
                    timing = timing_of(timing_class)
                    for position in np.arange(0.0, 0.5, interior_step):
                        points.append((state, round(position, 6), timing))
                    for mean_position in list(np.arange(-delta, 0.0, edge_step)) + \
                            list(np.arange(0.5 + edge_step, 0.5 + delta + edge_step / 2, edge_step)):
                        points.append((state, round(mean_position - RHO * (timing - 0.5), 6), timing))
            return points

        # main sweep
        window = list(range(FIRST_BIN, LAST_BIN + 1))
        points = grid(CODES, MAIN_CLASSES, 0.01, 0.005)
        result = sweeper.run(points, SHORT_PERIODS)
        lines += [f"Sweep: {len(points)} alignments, {len(CODES)} code states, all {TIMING_CLASSES} timing "
                  f"classes, aligning sample 0 to 0.5 chip into chip 0 in steps of 0.01 and band mean within "
                  f"{delta:.3f} chip outside that in steps of 0.005; {SHORT_PERIODS} code periods", ""]
        extremes = {}
        for side, name in ((-1, "behind"), (1, "ahead")):
            lines.append(f"Worst {name} in code periods {FIRST_BIN} to {LAST_BIN + 1}, refined:")
            extremes[name] = refine(sweeper, points, value_of(result, side, window), domain, side, window,
                                    SHORT_PERIODS, lines, (CODES, MAIN_CLASSES))
            lines += [f"  {describe(extremes[name][0][1], extremes[name][0][0])}", ""]

        # per period, main sweep
        low, high = result[0], result[1]
        period_rows = [["period", "behind", "ahead"]]
        for k in range(SHORT_PERIODS):
            period_rows.append([f"{k}-{k + 1}", f"{low[:, k].min():+.4f}", f"{high[:, k].max():+.4f}"])
        lines += ["Worst error in each code period after the alignment (main sweep, coarse grid):", ""]
        lines += table(period_rows) + [""]

        # every code state near the worst points
        ahead_position, behind_position = extremes["ahead"][0][1][1], extremes["behind"][0][1][1]
        ahead_class = int(extremes["ahead"][0][1][2] * TIMING_CLASSES)
        behind_class = int(extremes["behind"][0][1][2] * TIMING_CLASSES)
        all_rows = [["side", "points", "worst", "code_state"]]
        for side, name, centre, centre_class in ((-1, "behind", behind_position, behind_class),
                                                 (1, "ahead", ahead_position, ahead_class)):
            trial = [(state, round(centre + offset, 6), timing_of(timing_class)) for state in ALL_STATES
                     for timing_class in range(max(centre_class - 32, 0), min(centre_class + 32, TIMING_CLASSES - 1) + 1, 4)
                     for offset in np.arange(-0.01, 0.0101, 0.0025) if domain(centre + offset, timing_of(timing_class))]
            part = sweeper.run(trial, SHORT_PERIODS)
            level = side * value_of(part, side, window)
            top = {}
            for number in np.argsort(-level):
                top.setdefault(trial[number][0], number)
                if len(top) == 4:
                    break
            refined = [trial[number] for number in top.values()]
            found = refine(sweeper, refined, side * level[list(top.values())], domain, side, window,
                           SHORT_PERIODS, [])
            all_rows.append([name, len(trial), f"{found[0][0]:+.4f}", f"0x{found[0][1][0]:03X}"])
            extremes[f"{name} all"] = found
        lines += ["Every code state (0 to 0x3FF), positions within 0.01 chip and timing classes within 32 of the "
                  "worst point, then refined as above:", ""] + table(all_rows)
        lines += [f"  behind {describe(extremes['behind all'][0][1], extremes['behind all'][0][0])}",
                  f"  ahead {describe(extremes['ahead all'][0][1], extremes['ahead all'][0][0])}", ""]

        # long bursts
        long_points = grid(CODES, LONG_CLASSES, 0.01, 0.005)
        long_result = sweeper.run(long_points, LONG_PERIODS)
        low, high = long_result[0], long_result[1]
        long_rows = [["periods", "behind", "ahead", "worst ahead at"]]
        marks = [mark for mark in (0, 5, 7, 9, 10, 12, 15, 20, 25, 30, 40, 50, 60, 80, 100) if mark < LONG_PERIODS]
        marks.append(LONG_PERIODS)
        for first, last in zip(marks[:-1], marks[1:]):
            ahead = high[:, first:last].max(1)
            long_rows.append([f"{first}-{last}", f"{low[:, first:last].min():+.4f}", f"{ahead.max():+.4f}",
                              "0x%03X %+.2f class %d" % (long_points[ahead.argmax()][0], long_points[ahead.argmax()][1],
                                                         int(long_points[ahead.argmax()][2] * TIMING_CLASSES))])
        lines += [f"Longer bursts: {len(long_points)} alignments, every 16th timing class, {LONG_PERIODS} code "
                  "periods, worst error from the start of the first period to the end of the last:", ""]
        lines += table(long_rows) + [""]

        # The bench confirms the worst alignment with the chip-0 sample well inside its chip, because the
        # search takes the next or the previous sample for a given edge alignment only at some lags.
        later = list(range(LAST_BIN + 1, LONG_PERIODS))
        inside = np.array([INSIDE[0] <= position < INSIDE[1] for _, position, _ in long_points])
        for side, name in ((-1, "long behind"), (1, "long ahead")):
            level = np.where(inside, side * value_of(long_result, side, later), -np.inf)
            extremes[name] = [(side * value, point) for value, point in ranked(long_points, level)]
            lines.append(f"Worst {name[5:]} from period {LAST_BIN + 1} on with the aligning sample {INSIDE[0]:g} to "
                         f"{INSIDE[1]:g} chip into chip 0: {describe(extremes[name][0][1], extremes[name][0][0])}")
        lines.append("")

    lines.append(f"{sweeper.points} alignments, {sweeper.periods} code periods simulated, "
                 f"{arguments.processes} processes, {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    (work / "sweep.txt").write_text(text)
    print(text, end="")
    summary = {name: [{"error": value, "code_state": point[0], "position": point[1], "timing": point[2]}
                      for value, point in found] for name, found in extremes.items()}
    summary["delta"] = delta
    (work / "sweep.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 0


# BENCH STREAMS
def stream_samples(signs, position, timing, aligning, count):
    """Cycles and words of samples 0 to count-1 when sample `aligning` has the given position and timing."""
    numbers = np.arange(count) - aligning
    relative = np.floor(timing + numbers * SAMPLE_CYCLES).astype(np.int64)
    cycles = relative - relative[0]
    levels = LEVEL * signs[np.floor(RHO * relative + position + CODE_CHIPS).astype(np.int64) % CODE_CHIPS]
    words = np.where(levels > 0, LEVEL << 8, (256 - LEVEL) << 8)
    return cycles, words


def search_pick(state, signs, position, timing, lag):
    """Aligning sample that the model's search gives for a stream aligned at sample OFFSET + lag."""
    _, words = stream_samples(signs, position, timing, aligning_sample(lag), OFFSET + SAMPLES_PER_CODE)
    real, imag = loader.load_capture([int(word) for word in words[OFFSET:]], 0, 0)
    index = peak.peak_search(*transform.correlate(real, imag, *transform.code_spectrum(*code.code_points(state))))[0]
    return index, peak.signed_lag(index)


def streams(arguments):
    load_model(arguments.model)
    shifts = tracking.LoopShifts.from_register(LOOP_WORD)
    mixed = mixed_level()
    work = Path(arguments.work)
    summary = json.loads((work / "sweep.json").read_text())
    names = []
    for name, key, lags in (("behind", "behind", [300]), ("ahead", "ahead", [300, 777]),
                            ("behind_all", "behind all", [300]), ("ahead_all", "ahead all", [300]),
                            ("long_behind", "long behind", [300]), ("long_ahead", "long ahead", [300])):
        for number, wanted in enumerate(lags):
            # the worst point on which the search aligns at one of the lags tried
            found = None
            for rank, point in enumerate(summary[key], 1):
                state, position, timing = point["code_state"], point["position"], point["timing"]
                signs = code_signs(state)
                lag = next((lag for lag in [wanted] + CONFIRM_LAGS
                            if search_pick(state, signs, position, timing, lag)[1] == lag), None)
                if lag is not None:
                    found = (rank, point, lag)
                    break
            if found is None:
                raise Failure(f"{name}: the search aligns on none of the {len(summary[key])} worst points")
            rank, point, lag = found
            state, position, timing = point["code_state"], point["position"], point["timing"]

            # long runs go to the end of the burst that the longest tracking needs
            periods = LAST_BIN + 2 if key in ("behind", "ahead", "behind all", "ahead all") else LONG_PERIODS
            burst = min(255, math.ceil((OFFSET + lag + (2 + periods) * SAMPLES_PER_CODE) / 1024))
            folder = work / "bench" / (name if number == 0 else f"{name}_lag{lag}")
            write_stream(folder, state, position, timing, lag, burst, mixed, shifts.code,
                         {"rank": rank, "sweep_error": point["error"]})
            names.append(folder)
    (work / "bench" / "runs.txt").write_text("".join(f"{folder}\n" for folder in names))
    return 0


def windows(periods):
    """Whole code periods of the figure's window and of the later ones."""
    return [list(range(FIRST_BIN, min(LAST_BIN + 1, periods))), list(range(LAST_BIN + 1, periods))]


def aligning_sample(lag):
    """The channel aligns on the second sample after the search whose count from the window start is the lag
    modulo 2,046. The stream is written around that sample, because the signal's code phase moves by
    2e-7 chip a code period against the sample count, enough to put a sample across a chip edge."""
    return OFFSET + lag + ALIGN_PERIODS * SAMPLES_PER_CODE


def write_stream(folder, state, position, timing, lag, burst, mixed, code_shift, notes):
    signs = code_signs(state)
    count = burst * 1024
    aligning = aligning_sample(lag)
    cycles, words = stream_samples(signs, position, timing, aligning, count)
    periods = int((cycles[-1] - cycles[aligning]) / PERIOD_CYCLES)
    anchors, phases, steps = track(signs, np.array([position]), np.array([timing]), periods + 1, mixed, code_shift)
    low, high, low_cycle, high_cycle = error_bins(anchors, phases, steps, [position], periods)
    targets = []
    for bins in windows(periods):
        if bins:
            targets += [int(low_cycle[0, bins[int(low[0, bins].argmin())]]),
                        int(high_cycle[0, bins[int(high[0, bins].argmax())]])]

    # a pulse needs a low cycle before the next, so a later target that touches an earlier one moves on
    extra = []
    for target in targets:
        cycle = int(cycles[aligning]) + target - LATCH_DELAY
        while any(abs(cycle - other) <= 2 for other in extra):
            cycle += 3
        if cycle < cycles[-1] - 3:
            extra.append(cycle)
    regular = [cycle for cycle in range(STROBE_FIRST, int(cycles[-1]) - 3, STROBE_EVERY)
               if all(abs(cycle - other) > STROBE_CLEAR for other in extra)]
    strobes = sorted(set(regular) | set(extra))
    events = [(int(cycle), "sample", int(word)) for cycle, word in zip(cycles, words)]
    events += [(0, "stop", 0)] + [(cycle, "strobe", 0) for cycle in strobes]
    events.sort(key=lambda event: event[0])
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "events.txt", "w") as handle:
        for cycle, kind, value in events:
            handle.write(f"{cycle} {kind} {value:04x}\n")
    run = {"kind": "sweep", "code_state": state, "position": position, "timing": timing, "lag": lag,
           "aligning": aligning, "aligning_cycle": int(cycles[aligning]), "burst": burst, "offset": OFFSET,
           "last": int(cycles[-1]), **notes}
    (folder / "run.json").write_text(json.dumps(run, indent=1) + "\n")
    (folder / "run.args").write_text(f"+slots=1 +burst={burst} +guard=5000 +offset={OFFSET} "
                                     f"+code={state:x} +loop={LOOP_WORD:x}\n")


# CONFIRMATION
def confirm_run(folder, mixed, code_shift):
    run = Run(folder)
    meta = run.meta
    if meta.get("kind") != "sweep":
        raise Failure(f"{run.name} is not a sweep run")
    result = run.detection(0)
    expected = meta["lag"] % 2048
    if result["index"] != expected:
        raise Failure(f"{run.name}: the search reported index {result['index']} where the model gives {expected}")
    last = run.origin + meta["last"]
    moving = [tag for tag in run.tags if tag["chips"] or tag["fraction"] or tag["cycles"]]
    if not moving:
        raise Failure(f"{run.name}: no tag after the alignment")
    whole, rest = divmod(moving[0]["phase"], CODE_STEP)
    zero = moving[0]["latch"] - whole
    if rest or zero - run.origin != meta["aligning_cycle"]:
        raise Failure(f"{run.name}: the first moving tag (latch {moving[0]['latch']}) does not count whole steps "
                      f"from sample {meta['aligning']}")

    tags = [tag for tag in run.tags if zero <= tag["latch"] <= last]
    offsets = np.array([[tag["latch"] - zero for tag in tags]])
    periods = int((last - zero) / PERIOD_CYCLES)
    signs = code_signs(meta["code_state"])
    anchors, phases, steps = track(signs, np.array([meta["position"]]), np.array([meta["timing"]]), periods + 1,
                                   mixed, code_shift)
    unwrapped = phase_at(anchors, phases, steps, offsets)[0]
    model = unwrapped % SPAN
    for tag, value in zip(tags, model):
        if tag["phase"] != value or tag["carrier"] or tag["cycles"]:
            raise Failure(f"{run.name}: tag latched {tag['latch'] - zero} cycles after the alignment differs from "
                          f"the model: chips {tag['chips']} fraction {tag['fraction']} carrier {tag['carrier']} against "
                          f"{value // FRACTION} {value % FRACTION} 0")

    # worst tags against the model's worst cycles
    if periods <= LAST_BIN:
        raise Failure(f"{run.name}: the channel tracks {periods} whole code periods, fewer than the figure's "
                      f"{LAST_BIN + 1}")
    low, high, low_cycle, high_cycle = error_bins(anchors, phases, steps, [meta["position"]], periods)
    errors = (unwrapped - CODE_STEP * offsets[0]) / FRACTION - meta["position"]
    latched = set(int(offset) for offset in offsets[0])
    figures = {}
    for name, bins in zip(("short", "long"), windows(periods)):
        if not bins:
            continue
        k_low = bins[int(low[0, bins].argmin())]
        k_high = bins[int(high[0, bins].argmax())]
        window = (offsets[0] >= np.ceil(bins[0] * PERIOD_CYCLES)) & (offsets[0] < np.ceil((bins[-1] + 1) * PERIOD_CYCLES))
        covered = int(low_cycle[0, k_low]) in latched and int(high_cycle[0, k_high]) in latched
        figures[name] = (errors[window].min(), errors[window].max(), low[0, k_low], high[0, k_high], covered)
    return run, result, len(tags), figures


def confirm(arguments):
    load_model(arguments.model)
    shifts = tracking.LoopShifts.from_register(LOOP_WORD)
    mixed = mixed_level()
    folders = [Path(line) for line in Path(arguments.runs).read_text().split()]
    if not folders:
        raise Failure(f"no runs in {arguments.runs}")
    rows = [["run", "rank", "code", "position", "class", "lag", "burst", "tags", "tags 7-9", "sweep 7-9",
             "tags later", "sweep later"]]
    for folder in folders:
        run, result, count, figures = confirm_run(folder, mixed, shifts.code)
        meta = run.meta
        cells = [folder.name, meta.get("rank", "-"), f"0x{meta['code_state']:03X}", f"{meta['position']:.4f}",
                 int(meta["timing"] * TIMING_CLASSES), meta["lag"], meta["burst"], count]
        for name in ("short", "long"):
            if name in figures:
                low, high, model_low, model_high, covered = figures[name]
                exact = covered and (low, high) == (model_low, model_high)
                if (name == "short" and not exact) or max(abs(low - model_low), abs(high - model_high)) > TAG_MARGIN:
                    raise Failure(f"{run.name}: worst tags {low:+.6f} {high:+.6f} against the sweep's "
                                  f"{model_low:+.6f} {model_high:+.6f}")
                cells += [f"{low:+.4f} {high:+.4f}", "equal" if exact else f"{model_low:+.4f} {model_high:+.4f}"]
            else:
                cells += ["-", "-"]
        rows.append(cells)
    lines = ["Bench runs on the release 3.0 RTL. Every tag from the alignment to the last sample equals the "
             "sweep's channel bit for bit. Strobes latch the worst cycles of code periods 7 to 9 (equal: the "
             f"worst tags are the sweep's worst) and, where they do not collide, of the later periods (within "
             f"{TAG_MARGIN:g} chip otherwise). Rank: place of the run's alignment among the sweep's worst.", ""] + table(rows)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["sweep", "streams", "confirm"])
    parser.add_argument("--model", required=True, help="folder of the reference model package")
    parser.add_argument("--work", help="folder of the sweep results")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--runs", help="file naming the bench run folders, one a line (confirm)")
    parser.add_argument("--out", help="report file (confirm)")
    arguments = parser.parse_args()
    if arguments.step != "confirm" and not arguments.work:
        raise Failure(f"{arguments.step} needs --work")
    if arguments.step == "confirm" and not arguments.runs:
        raise Failure("confirm needs --runs")
    return {"sweep": sweep, "streams": streams, "confirm": confirm}[arguments.step](arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"tracking_sweep: {failure}")
        sys.exit(1)
