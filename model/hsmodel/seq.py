"""Per-destination sequence number of the cell header, at the sender and at a destination card."""

from collections import namedtuple

NUM_DESTS = 32
SEQ_MODULO = 1 << 16
RESTART = 1 << 16
LOW_MASK = (1 << 23) - 1

Arrival = namedtuple("Arrival", "restart lost")


def low_bits(header):
    """Bits 22:0 of a header, given as the 32-bit word or as the first cell bytes."""
    if isinstance(header, (bytes, bytearray)):
        header = int.from_bytes(header[:4], "big")
    return header & LOW_MASK


def split(low):
    """(restart flag, number) of bits 22:0, or ValueError when a reserved bit is set."""
    if low >> 17:
        raise ValueError(f"reserved header bits 22:17 set in {low:06x}")
    return bool(low & RESTART), low & (SEQ_MODULO - 1)


class Stamper:
    """The 32 counters and restart flags of the buffer's read side, and SEQ_ENABLE."""

    def __init__(self):
        self.enable = 0
        self.count = [0] * NUM_DESTS
        self.restart = [True] * NUM_DESTS

    def core_reset(self):
        # SEQ_ENABLE is a configuration register and survives a soft core reset
        self.count = [0] * NUM_DESTS
        self.restart = [True] * NUM_DESTS

    def board_reset(self):
        self.core_reset()
        self.enable = 0

    def set_enable(self, mask):
        self.enable = mask & 0xFFFFFFFF

        # A clear bit holds its destination at the reset state, so setting it
        # again starts from number 0 with the flag
        for dest in range(NUM_DESTS):
            if not self.enable >> dest & 1:
                self.count[dest] = 0
                self.restart[dest] = True

    def take(self, dest):
        """Bits 22:0 of the next cell taken for dest."""
        if not 0 <= dest < NUM_DESTS:
            raise ValueError(f"destination {dest} out of range")
        if not self.enable >> dest & 1:
            return 0
        low = self.count[dest] | (RESTART if self.restart[dest] else 0)
        self.count[dest] = (self.count[dest] + 1) % SEQ_MODULO
        if self.count[dest] == 0:
            self.restart[dest] = False
        return low

    def stamp(self, header, dest):
        """The 32-bit header with bits 22:0 replaced by the stamp."""
        return (header & ~LOW_MASK & 0xFFFFFFFF) | self.take(dest)


def stamp_events(events):
    """Bits 22:0 of every cell in a timed list of events.

    Events are (time, "board_reset"), (time, "core_reset"), (time, "enable", mask)
    and (time, "cell", dest). They are applied in time order, and events at one
    time in the order given. The result lists (time, dest, low bits) per cell."""
    stamper = Stamper()
    cells = []
    for event in sorted(events, key=lambda entry: entry[0]):
        kind = event[1]
        if kind == "board_reset":
            stamper.board_reset()
        elif kind == "core_reset":
            stamper.core_reset()
        elif kind == "enable":
            stamper.set_enable(event[2])
        elif kind == "cell":
            cells.append((event[0], event[2], stamper.take(event[2])))
        else:
            raise ValueError(f"unknown event {kind!r}")
    return cells


class Receiver:
    """What a destination card knows of the cells one sender numbers for it.

    A restart is read when a flagged cell follows an unflagged or unnumbered
    one, or when a flagged cell does not rise above the last number. Otherwise
    the cells missing between two numbers are counted as lost. The first
    numbered cell ever seen counts as a restart."""

    def __init__(self):
        self.last = None
        self.flagged = False
        self.restarts = 0
        self.lost = 0

    def unnumbered(self):
        """A cell of a sender that does not number this card (bits 22:0 zero)."""
        self.last = None
        self.flagged = False

    def arrive(self, low):
        flagged, number = split(low)
        if flagged and (self.last is None or not self.flagged or number <= self.last):
            arrival = Arrival(True, 0)
        elif self.last is None:
            # Numbered but not flagged, with nothing to compare against
            arrival = Arrival(False, None)
        else:
            arrival = Arrival(False, (number - self.last - 1) % SEQ_MODULO)
        self.last = number
        self.flagged = flagged
        self.restarts += arrival.restart
        self.lost += arrival.lost or 0
        return arrival
