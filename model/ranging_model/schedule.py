from collections import defaultdict
from dataclasses import dataclass

from .layout import BANKS, WORDS, address, bank, radix2_beat, radix4_beat

PASS_LATENCY = 11
LATENCY_LIMIT = 11
SEARCH_START_GAP = 10
PEAK_DRAIN = 10
OUTBOUND_CROSSING = 20

BEAT_CYCLES = {
    3: {"radix4": 2, "radix2": 2, "multiply": 3},
    2: {"radix4": 3, "radix2": 2, "multiply": 4},
}

# Cycle of the beat in which each transform bank is read by the multiply pass.
MULTIPLY_READ_OFFSETS = {3: (0, 0, 1, 2), 4: (0, 1, 2, 3)}


@dataclass(frozen=True)
class Access:
    cycle: int
    memory: str          # "tbank" or "sbank"
    bank: int
    write: bool
    address: int
    beat: int


@dataclass
class Pass:
    name: str
    kind: str            # radix4, radix2, multiply, code_radix2, code_load
    digit: int
    beat_cycles: int
    start: int
    accesses: list

    @property
    def last_write(self):
        return max(access.cycle for access in self.accesses if access.write)


def beat_points(kind, digit, beat):
    if kind == "radix4":
        return [n for butterfly in radix4_beat(digit, beat) for n in butterfly]
    return [n for pair in radix2_beat(beat) for n in pair]


def tbank_words(points):
    words = {}
    for n in points:
        words.setdefault(bank(n), set()).add(address(n))
    return words


def build_pass(name, kind, digit, beat_cycles, start, latency):
    accesses = []
    for beat in range(WORDS):
        first = start + beat * beat_cycles
        if kind == "code_load":
            for number in range(BANKS):
                accesses.append(Access(first, "tbank", number, True, beat, beat))
            continue
        words = tbank_words(beat_points(kind, digit, beat))
        for number, addresses in sorted(words.items()):
            (word,) = addresses
            read = first
            if kind == "multiply":
                read = first + MULTIPLY_READ_OFFSETS[beat_cycles][number]
            accesses.append(Access(read, "tbank", number, False, word, beat))
            if kind != "code_radix2":
                accesses.append(Access(read + latency, "tbank", number, True, word, beat))
        if kind == "multiply":
            for number in range(2):
                accesses.append(Access(first, "sbank", number, False, beat, beat))
        if kind == "code_radix2":
            for number in range(2):
                accesses.append(Access(first + latency, "sbank", number, True, beat, beat))
    return Pass(name, kind, digit, beat_cycles, start, accesses)


def _chain(steps, multipliers, start, latency):
    passes = []
    for name, kind, digit in steps:
        beat = BEAT_CYCLES[multipliers]["radix2" if kind == "code_radix2" else kind] \
            if kind != "code_load" else 1
        built = build_pass(name, kind, digit, beat, start, latency)
        passes.append(built)
        start = built.last_write + 1
    return passes


FORWARD_STEPS = [(f"forward d{p}", "radix4", p) for p in range(5)]
SEARCH_STEPS = (FORWARD_STEPS + [("forward radix-2", "radix2", None),
                                 ("multiply and inverse radix-2", "multiply", None)]
                + [(f"inverse d{p}", "radix4", p) for p in (4, 3, 2, 1, 0)])
CODE_STEPS = ([("code load", "code_load", None)] + FORWARD_STEPS
              + [("code radix-2", "code_radix2", None)])


def search_schedule(multipliers, latency=PASS_LATENCY):
    """Passes of a search; cycle 0 is the loader's last write."""
    return _chain(SEARCH_STEPS, multipliers, SEARCH_START_GAP, latency)


def code_schedule(multipliers, latency=PASS_LATENCY):
    """Code load and passes of the code spectrum; cycle 0 is the first code word written."""
    return _chain(CODE_STEPS, multipliers, 0, latency)


# CHECKS
def check_beats(passes):
    """Every butterfly of a beat lies in four banks, and the beat reads one word from each."""
    errors = []
    for step in passes:
        if step.kind not in ("radix4", "radix2", "multiply", "code_radix2"):
            continue
        covered = []
        for beat in range(WORDS):
            if step.kind == "radix4":
                quarter = 1 << (9 - 2 * step.digit)
                groups = radix4_beat(step.digit, beat)
                for group in groups:
                    if [n - group[0] for n in group] != [q * quarter for q in range(4)]:
                        errors.append(f"{step.name} beat {beat}: {group} is not one butterfly")
            else:
                groups = radix2_beat(beat)
            for group in groups:
                if step.kind == "radix4" and len({bank(n) for n in group}) != 4:
                    errors.append(f"{step.name} beat {beat}: butterfly {group} repeats a bank")
                if step.kind != "radix4" and address(group[0]) != address(group[1]):
                    errors.append(f"{step.name} beat {beat}: pair {group} spans two words")
                covered.extend(group)
            words = tbank_words([n for group in groups for n in group])
            if sorted(words) != list(range(BANKS)) or any(len(a) != 1 for a in words.values()):
                errors.append(f"{step.name} beat {beat}: words {words} are not one a bank")
        if sorted(covered) != list(range(2048)):
            errors.append(f"{step.name}: beats do not cover every point once")
    return errors


def _points_of(access):
    if access.memory == "tbank":
        return [n for n in range(access.address * 8, access.address * 8 + 8) if bank(n) == access.bank]
    return [n for n in range(access.address * 8, access.address * 8 + 8) if (n >> 2) & 1 == access.bank]


def check_schedule(passes, latency_limit=LATENCY_LIMIT):
    """Port conflicts, point counts, read-to-write delays and beat coverage of a chain of passes."""
    errors = []
    delays = set()

    # bank ports
    use = defaultdict(list)
    for step in passes:
        for access in step.accesses:
            use[(access.memory, access.bank, access.cycle)].append(access)
    conflicts = 0
    for (memory, number, cycle), accesses in sorted(use.items()):
        if len(accesses) > 1:
            conflicts += 1
            kinds = {access.write for access in accesses}
            what = "read and written" if len(kinds) == 2 else "accessed twice"
            if conflicts <= 10:
                errors.append(f"{memory}{number} {what} in cycle {cycle}")
    if conflicts > 10:
        errors.append(f"{conflicts - 10} more port conflicts")

    # points and latency
    last_write = {}
    for step in passes:
        reads = defaultdict(int)
        writes = defaultdict(int)
        read_cycle = {}
        late = 0
        for access in step.accesses:
            for n in _points_of(access):
                key = (access.memory, n)
                if access.write:
                    writes[key] += 1
                    if step.kind != "code_load":
                        delay = access.cycle - read_cycle[("tbank", n)]
                        delays.add(delay)
                        if delay > latency_limit:
                            late += 1
                else:
                    reads[key] += 1
                    read_cycle[key] = access.cycle
                    if access.memory == "tbank" and key in last_write and access.cycle <= last_write[key]:
                        errors.append(f"{step.name}: point {n} read before the previous pass wrote it")
        if late:
            errors.append(f"{step.name}: {late} points written more than {latency_limit} cycles after their read")
        expected_reads = {"radix4": ["tbank"], "radix2": ["tbank"], "multiply": ["tbank", "sbank"],
                          "code_radix2": ["tbank"], "code_load": []}[step.kind]
        expected_writes = {"code_radix2": ["sbank"]}.get(step.kind, ["tbank"])
        for memory in ("tbank", "sbank"):
            for counter, expected, verb in ((reads, expected_reads, "read"),
                                            (writes, expected_writes, "written")):
                counts = [counter[(memory, n)] for n in range(2048)]
                want = 1 if memory in expected else 0
                if any(count != want for count in counts):
                    errors.append(f"{step.name}: {memory} points not {verb} {want} time(s) each")
        for access in step.accesses:
            if access.write:
                for n in _points_of(access):
                    last_write[(access.memory, n)] = access.cycle
    errors += check_beats(passes)
    return errors, conflicts, delays


def search_cycles(passes):
    """Loader's last write to the search result's first word on link_out."""
    return passes[-1].last_write + PEAK_DRAIN + OUTBOUND_CROSSING


def code_cycles(passes):
    return passes[-1].last_write + 1
