#!/usr/bin/env python3
"""Port events of one tracking run: a code signal sampled at 20.46 Msps, epoch strobes,
run stops and core resets, with the settings that the bench takes as plusargs."""

import argparse
import json
import math
import random
import sys
from pathlib import Path

CODE_CHIPS = 1023
CODE_STEP = 330357259                    # chips per core cycle times 2^32
RHO = CODE_STEP / 2**32
SAMPLE_CYCLES = 133.0 / 20.46            # core cycles per sample
SAMPLES_PER_BURST_UNIT = 1024

# Start states of the code generator, one chosen by the seed
CODES = [0x1A5, 0x2C7, 0x0F3, 0x3FF, 0x201, 0x16B, 0x0D2, 0x155]

# Strobes in tracking, every 997 cycles so that their latch cycles walk over
# the sample and code phases
STROBE_FIRST = 19997
STROBE_EVERY = 997

# Burst end run: strobes two cycles apart around the last sample of each burst,
# on opposite parities, then every 2,500 cycles through the next guard and search
END_OFFSETS = [[-3, -1, 1, 3, 5], [-2, 0, 2, 4, 6]]
HOLD_EVERY = 2500
RESET_AFTER = 1000
RESET_STROBE = 100


def chip_level(code, position):
    return -1.0 if code[math.floor(position) % CODE_CHIPS] else 1.0


def shaped(code, position, width):
    if width <= 0:
        return chip_level(code, position)

    # mean over a window of `width` chips centred on the position
    low = position - width / 2
    high = position + width / 2
    total = 0.0
    edge = low
    while edge < high:
        step_end = min(math.floor(edge) + 1.0, high)
        total += chip_level(code, edge) * (step_end - edge)
        edge = step_end
    return total / width


def to_byte(value):
    return max(-128, min(127, math.floor(value + 0.5))) & 0xFF


def burst_samples(rng, code, count, s0, tau, amplitude, noise, width):
    """Sample cycles from the stream's first sample, values, and the cycle of sample s0."""
    start = rng.uniform(0.0, 1.0)
    cycles = [math.floor(start + k * SAMPLE_CYCLES) for k in range(count)]
    c0 = cycles[s0]
    values = []
    for cycle in cycles:
        level = amplitude * shaped(code, RHO * (cycle - c0) + tau, width)
        if noise > 0:
            in_phase = level + rng.gauss(0.0, noise)
            quadrature = rng.gauss(0.0, noise)
        else:
            in_phase = level
            quadrature = 0.0
        values.append((to_byte(in_phase) << 8) | to_byte(quadrature))
    return cycles, values, c0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of the reference model package")
    parser.add_argument("--kind", choices=["track", "end"], default="track")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--burst", type=int, default=48, help="burst length in units of 1,024 samples")
    parser.add_argument("--amplitude", type=float, default=32.0)
    parser.add_argument("--noise", type=float, default=0.0, help="sigma of the noise on I and Q")
    parser.add_argument("--width", type=float, default=0.0, help="chip smoothing in chips, 0 for rectangular chips")
    parser.add_argument("--guard", type=int, default=5000)
    parser.add_argument("--offset", type=int, default=100, help="capture offset in samples")
    parser.add_argument("--loop", default="1637", help="LOOP register in hex")
    parser.add_argument("--out", required=True, help="folder for events.txt, run.json and run.args")
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    from ranging_model.code import gold_code

    # SIGNAL
    lag = random.Random(1000 + arguments.seed).randint(100, 900)
    code_state = CODES[arguments.seed % len(CODES)]
    code = gold_code(code_state)
    s0 = arguments.offset + lag
    rng = random.Random(arguments.seed)
    tau = rng.uniform(0.0, 0.5)
    count = arguments.burst * SAMPLES_PER_BURST_UNIT
    cycles, values, c0 = burst_samples(rng, code, count, s0, tau, arguments.amplitude, arguments.noise,
                                       arguments.width)
    events = [(cycle, "sample", value) for cycle, value in zip(cycles, values)]
    streams = [{"first": 0, "c0": c0, "last": cycles[-1]}]

    # STROBES, STOPS AND RESETS
    # Strobe cycles are port cycles; the tag latches two cycles later.
    if arguments.kind == "track":
        events.append((0, "stop", 0))
        cycle = STROBE_FIRST
        while cycle + 2 < cycles[-1] - 3:
            events.append((cycle, "strobe", 0))
            cycle += STROBE_EVERY
        slots = 1
    else:
        # The second burst replays the stream on the second slot once its guard has passed.
        first_end = cycles[-1]
        second = first_end + arguments.guard + 1000
        events += [(second + cycle, "sample", value) for cycle, value in zip(cycles, values)]
        streams.append({"first": second, "c0": second + c0, "last": second + cycles[-1]})
        events.append((second, "stop", 0))
        second_end = second + cycles[-1]
        for offset in END_OFFSETS[0]:
            events.append((first_end + offset - 2, "strobe", 0))
        cycle = first_end + HOLD_EVERY
        while cycle < second_end - HOLD_EVERY:
            events.append((cycle, "strobe", 0))
            cycle += HOLD_EVERY
        for offset in END_OFFSETS[1]:
            events.append((second_end + offset - 2, "strobe", 0))
        events.append((second_end + RESET_AFTER, "reset", 0))
        events.append((second_end + RESET_AFTER + RESET_STROBE, "strobe", 0))
        slots = 2

    # FILES
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    events.sort(key=lambda event: event[0])
    with open(out / "events.txt", "w") as handle:
        for cycle, kind, value in events:
            handle.write(f"{cycle} {kind} {value:04x}\n")
    run = {
        "kind": arguments.kind, "seed": arguments.seed, "code_state": code_state, "lag": lag, "s0": s0,
        "tau": tau, "rho": RHO, "burst": arguments.burst, "amplitude": arguments.amplitude,
        "noise": arguments.noise, "width": arguments.width, "offset": arguments.offset, "streams": streams,
    }
    (out / "run.json").write_text(json.dumps(run, indent=1) + "\n")
    (out / "run.args").write_text(
        f"+slots={slots} +burst={arguments.burst} +guard={arguments.guard} +offset={arguments.offset} "
        f"+code={code_state:x} +loop={arguments.loop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
