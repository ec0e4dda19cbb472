from dataclasses import dataclass

from .fixed import to_signed

CODE_STEP = 330357259
AIDING_SHIFT = 11
CODE_SAMPLES = 2046
CORRELATOR_BITS = 24


def wrap32(value):
    return to_signed(value, 32)


def accumulate(total, value):
    """One correlator accumulator step, saturated to 24 bits."""
    limit = 1 << (CORRELATOR_BITS - 1)
    return min(max(total + value, -limit), limit - 1)


@dataclass
class LoopShifts:
    carrier: int
    integrator: int
    code: int
    lock_threshold: int

    @classmethod
    def from_register(cls, word):
        return cls(word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF, (word >> 12) & 0xF)


@dataclass
class LoopState:
    carrier_integrator: int = 0
    code_correction: int = 0
    lock_count: int = 0
    carrier_step: int = 0
    code_step: int = CODE_STEP


def locked(state, shifts):
    return state.lock_count >= shifts.lock_threshold


def loop_update(state, dump, doppler, shifts):
    """Loop update at a dump; dump holds IE, QE, IP, QP, IL, QL.

    While not locked (before this dump's lock update) both carrier shifts are one less,
    never below zero.
    """
    ie, qe, ip, qp, il, ql = dump
    widen = 0 if locked(state, shifts) else 1
    carrier_shift = max(shifts.carrier - widen, 0)
    integrator_shift = max(shifts.integrator - widen, 0)

    e_carrier = qp if ip >= 0 else -qp
    integrator = wrap32(state.carrier_integrator + (e_carrier >> integrator_shift))
    carrier_step = wrap32(to_signed(doppler, 32) + integrator + (e_carrier >> carrier_shift))

    e_code = (abs(ie) + abs(qe)) - (abs(il) + abs(ql))
    correction = wrap32(state.code_correction + (e_code >> (shifts.code + 4)))
    code_step = wrap32(CODE_STEP + (carrier_step >> AIDING_SHIFT) + correction + (e_code >> shifts.code))

    if abs(ip) > 2 * abs(qp):
        lock_count = min(state.lock_count + 1, 15)
    else:
        lock_count = max(state.lock_count - 1, 0)
    return LoopState(integrator, correction, lock_count, carrier_step, code_step)


def alignment_sample(peak_index):
    """Count s of the first sample, from the capture window's first, that is chip 0."""
    lag = peak_index - 2048 if peak_index >= 1024 else peak_index
    return lag % CODE_SAMPLES


@dataclass
class CodeNco:
    chips: int = 0
    fraction: int = 0

    def advance(self, step):
        total = self.fraction + (step & 0xFFFFFFFF)
        self.fraction = total & 0xFFFFFFFF
        if total >> 32:
            self.chips = 0 if self.chips == 1022 else self.chips + 1
            return True
        return False


@dataclass
class CarrierNco:
    cycles: int = 0
    phase: int = 0

    def advance(self, step):
        total = self.phase + (step & 0xFFFFFFFF)
        self.phase = total & 0xFFFFFFFF
        step = to_signed(step, 32)
        if step >= 0 and total >> 32:
            self.cycles = (self.cycles + 1) & 0xFFFF
        elif step < 0 and not total >> 32:
            self.cycles = (self.cycles - 1) & 0xFFFF
