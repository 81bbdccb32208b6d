"""bx_timing: phase, crossing number and the bc0 check."""

from .params import COUNTER_MAX, ORBIT

PHASE_A = 0
PHASE_B = 1


class BxTiming:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phase_known = False
        self.phase = PHASE_A
        self.crossing = 0
        self.errors = 0
        self.previous_bc0 = 0

    def step(self, bc0):
        """Advance one core cycle with the registered bc0_i. Returns True in a frame."""
        edge = bc0 and not self.previous_bc0
        self.previous_bc0 = bc0

        if not self.phase_known:
            if edge:
                self.phase_known = True
                self.phase = PHASE_A
                self.crossing = 0
            return False

        if self.phase == PHASE_A:
            phase, crossing = PHASE_B, self.crossing
        else:
            phase, crossing = PHASE_A, (self.crossing + 1) % ORBIT
        expected = phase == PHASE_A and crossing == 0

        if edge and not expected:
            self.errors = min(self.errors + 1, COUNTER_MAX)
            phase, crossing = PHASE_A, 0
        elif expected and not edge:
            self.errors = min(self.errors + 1, COUNTER_MAX)

        self.phase, self.crossing = phase, crossing
        return phase == PHASE_B
