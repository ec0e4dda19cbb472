CODE_CHIPS = 1023
CODE_LEVEL = 1024


class CodeGenerator:
    """Two 10-stage registers, stage k held in bit k-1."""

    def __init__(self, start_state):
        self.restart(start_state)

    def restart(self, start_state):
        self.g1 = 0x3FF
        self.g2 = start_state & 0x3FF

    @staticmethod
    def _stage(register, stage):
        return (register >> (stage - 1)) & 1

    def step(self):
        chip = self._stage(self.g1, 10) ^ self._stage(self.g2, 10)
        feedback1 = self._stage(self.g1, 3) ^ self._stage(self.g1, 10)
        feedback2 = 0
        for stage in (2, 3, 6, 8, 9, 10):
            feedback2 ^= self._stage(self.g2, stage)
        self.g1 = ((self.g1 << 1) | feedback1) & 0x3FF
        self.g2 = ((self.g2 << 1) | feedback2) & 0x3FF
        return chip

    def chips(self, count):
        return [self.step() for _ in range(count)]


def gold_code(code_state):
    return CodeGenerator(code_state).chips(CODE_CHIPS)


def code_points(code_state):
    """The code load: two samples a chip, then zeros at points 2046 and 2047."""
    real = []
    for chip in gold_code(code_state):
        level = -CODE_LEVEL if chip else CODE_LEVEL
        real += [level, level]
    real += [0, 0]
    return real, [0] * len(real)
