"""PRBS-31 of the lane test and the lane checker that counts its errors."""

MASK = 0x7FFFFFFF
FRAME_LANE = 16

# Checker states
SEED = "seed"
VERIFY = "verify"
LOCKED = "locked"

SEED_BITS = 32
VERIFY_BITS = 64
WINDOW_BITS = 32
LOSS_ERRORS = 8


def seed(lane):
    """Start state of lane 0 to 16 of our transmit side, or 0 and 1 of the far end's."""
    if not 0 <= lane <= FRAME_LANE:
        raise ValueError(f"no lane {lane}")
    return MASK ^ lane


def step(state):
    """The next bit, s[30] xor s[27], and the state with that bit shifted in."""
    bit = (state >> 30 ^ state >> 27) & 1
    return bit, (state << 1 | bit) & MASK


class Generator:
    def __init__(self, lane=0, state=None):
        self.state = seed(lane) if state is None else state & MASK

    def bit(self):
        bit, self.state = step(self.state)
        return bit

    def bits(self, count):
        return [self.bit() for _ in range(count)]


def lane_bits(lane, count):
    """The first count bits that a lane sends in lane test, in wire order."""
    return Generator(lane).bits(count)


class Checker:
    """One lane's checker, fed one bit at a time in wire order.

    Windows of 32 bits run on a fixed grid from the first bit taken, offset by
    phase bits, whatever the state. A window that started locked is counted
    whole, including the one that loses the lock.
    """

    def __init__(self, phase=0):
        self.state = SEED
        self.register = 0
        self.taken = 0
        self.good = 0
        self.position = -phase % WINDOW_BITS
        self.window_locked = False
        self.window_errors = 0
        self.bits = 0
        self.errors = 0
        self.locks = 0
        self.lock_lost = False
        self.windows = []

    @property
    def locked(self):
        return self.state == LOCKED

    def reset(self):
        """Back to SEED without counting, as an fc reset or a cleared mode does."""
        self.state = SEED
        self.register = 0
        self.taken = 0

    def take(self, bit):
        if self.position == 0:
            self.window_locked = self.locked
            self.window_errors = 0

        if self.state == SEED:
            self.register = (self.register << 1 | bit) & MASK
            self.taken += 1
            if self.taken == SEED_BITS:
                self.taken = 0
                if self.register:
                    self.state = VERIFY
                    self.good = 0
        else:
            predicted, self.register = step(self.register)
            if predicted != bit:
                self.window_errors += 1
                if self.state == VERIFY:
                    self.state = SEED
                    self.register = 0
                    self.taken = 0
            elif self.state == VERIFY:
                self.good += 1
                if self.good == VERIFY_BITS:
                    self.state = LOCKED
                    self.locks += 1

        self.position = (self.position + 1) % WINDOW_BITS
        if self.position == 0:
            self.end_window()

    def end_window(self):
        errors = self.window_errors if self.window_locked else 0
        self.windows.append((self.window_locked, errors))
        if self.window_locked:
            self.bits += WINDOW_BITS
            self.errors += errors
            if errors >= LOSS_ERRORS and self.state == LOCKED:
                self.state = SEED
                self.register = 0
                self.taken = 0
                self.lock_lost = True

    def feed(self, bits):
        for bit in bits:
            self.take(bit)
        return self
