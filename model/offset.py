# Frequency-offset removal of the demodulator, bit for bit as rtl/demod.sv does it

import numpy as np

# Every step is in 1/256 turn. The offset code e stands for 4 e, and a candidate holds its
# offset as a code of 8 units. The previous-step code q stands for 8 q + 4 added to +48 after a
# 1 and to -48 after a 0, so that a step near a full deviation fits in 4 bits.
WEAK = 12                    # steps from -12 to +11 are weak
OFFSET_MIN = -10             # first step 46 + 38.4 + 40 stays below 128
OFFSET_MAX = 10
PREVIOUS_MIN = -8
PREVIOUS_MAX = 7
JUMP = 42                    # step change of a bit transition
MOVE = 16                    # step change that arms a jump
JUMP_ERROR = 16              # pair error above which a jump is taken
HALVE_BELOW = 32
STILL_BELOW = 8
BIAS = 48
RUN_HIGH = 72                # receive votes
ISOLATED_LOW = 20


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def corrected_step(angle, reference):
    return signed8(angle - reference)


def weak(step):
    return -WEAK <= step < WEAK


def search_update(step, bits, offset, previous, moved):
    """One search pass. bits holds the decisions (b[k-2], b[k-1], b[k]), offset, previous and
    moved the state fields before the pass. Returns the new fields."""
    previous_step = (BIAS if bits[1] else -BIAS) + 8 * previous + 4
    change = step - previous_step
    pair = (step + previous_step) >> 1
    same = bits[0] == bits[1] == bits[2]
    alternate = bits[0] != bits[1] and bits[1] != bits[2]
    if same and abs(change) >= JUMP and moved and abs(pair) > JUMP_ERROR:
        move = pair
    elif alternate and abs(pair) >= STILL_BELOW:
        move = pair if abs(pair) >= HALVE_BELOW else pair >> 1
    else:
        move = 0
    units = (move + 2) >> 2
    new_offset = clamp(offset + units, OFFSET_MIN, OFFSET_MAX)
    kept = step - 4 * units - (BIAS if bits[2] else -BIAS)
    new_previous = clamp(kept >> 3, PREVIOUS_MIN, PREVIOUS_MAX)
    return new_offset, new_previous, abs(change) >= MOVE


def receive_update(step, offset, vote):
    """One receive pass. vote is the direction of the last vote, 1 for up."""
    if step >= 0:
        up = step >= RUN_HIGH
        down = step < ISOLATED_LOW
    else:
        up = step >= -ISOLATED_LOW
        down = step < -RUN_HIGH
    if up:
        if vote:
            offset = min(offset + 1, OFFSET_MAX)
        vote = 1
    elif down:
        if not vote:
            offset = max(offset - 1, OFFSET_MIN)
        vote = 0
    return offset, vote


def candidate_offset(offset):
    return (offset + 1) >> 1


class Phase:
    """Word of one channel and sample phase as the demodulator keeps it, from its cleared state.
    step() gives the corrected step of an angle, and one of the pass methods then writes the
    word back."""

    def __init__(self):
        self.reference = 0
        self.offset = 0
        self.previous = 0
        self.moved = False
        self.bits = [0, 0]
        self.vote = 0

    def step(self, angle):
        step = corrected_step(angle, self.reference)
        return step, int(step >= 0), weak(step)

    def search(self, angle, step, bit):
        bits = self.bits + [bit]
        self.offset, self.previous, self.moved = search_update(step, bits, self.offset, self.previous, self.moved)
        self.bits = bits[1:]
        self.reference = (angle + 4 * self.offset) & 0xFF

    def detect(self, angle, step, bit):
        """A detecting pass updates the estimate as a search pass would and writes it in 8 units.
        A miss returns with that and the step history. Returns the candidate's code."""
        bits = self.bits + [bit]
        self.offset, self.previous, self.moved = search_update(step, bits, self.offset, self.previous, self.moved)
        candidate = candidate_offset(self.offset)
        self.offset = 2 * candidate
        self.bits = bits[1:]
        self.reference = (angle + 8 * candidate) & 0xFF
        return candidate

    def hold(self, angle):
        self.reference = (angle + 4 * self.offset) & 0xFF

    def receive(self, angle, step):
        self.offset, self.vote = receive_update(step, self.offset, self.vote)
        self.reference = (angle + 4 * self.offset) & 0xFF


def quantize(angle):
    """Angle in 1/256 turn of a floating-point angle in radians."""
    return np.rint(np.asarray(angle) / (2 * np.pi) * 256).astype(int) & 0xFF


# Angle of rtl/demod_phase.sv, a CORDIC in 4096 steps per turn
ARCTANGENT = [512, 302, 160, 81, 41, 20, 10, 5]


def cordic_angle(re, im):
    def wrap18(value):
        value &= (1 << 18) - 1
        return value - (1 << 18) if value & (1 << 17) else value

    if re < 0:
        x, y, z = ~re & 0xFFFF, ~im, 2048 + 8
    else:
        x, y, z = re, im, 8
    for iteration in range(7):
        if y < 0:
            x, y, z = wrap18(x - (y >> iteration)), wrap18(y + (x >> iteration)), z - ARCTANGENT[iteration]
        else:
            x, y, z = wrap18(x + (y >> iteration)), wrap18(y - (x >> iteration)), z + ARCTANGENT[iteration]
    z = z - ARCTANGENT[7] if y < 0 else z + ARCTANGENT[7]
    return (z >> 4) & 0xFF
