"""Transmit slots and flow-control words as they appear on the lanes."""

from collections import namedtuple

from .crc import crc16, crc24

SLOT_IDLE = 0
SLOT_CELL = 1
SLOT_TRAIN = 2
SLOT_NAMES = {"idle": SLOT_IDLE, "cell": SLOT_CELL, "training": SLOT_TRAIN}

TX_MARKER = 0b110100
TRAINING_BYTES = bytes([0xFF, 0x00, 0xFF, 0x00, 0xF0, 0x0F, 0xCC, 0x33])
CLOCK_LANE = (0, 1, 0, 1)
DATA_LANES = 16
FRAME_LANE = 16
FC_SYNC = 0xE4B

Slot = namedtuple("Slot", "type data crc_good")


def _slot_type(slot_type):
    slot_type = SLOT_NAMES.get(slot_type, slot_type)
    if slot_type not in (SLOT_IDLE, SLOT_CELL, SLOT_TRAIN):
        raise ValueError(f"bad slot type {slot_type!r}")
    return slot_type


def _slot_bytes(cell_or_none, slot_type):
    slot_type = _slot_type(slot_type)
    if slot_type == SLOT_CELL:
        if cell_or_none is None or len(cell_or_none) != 64:
            raise ValueError("a cell slot needs a 64-byte cell")
        return bytes(cell_or_none)
    if cell_or_none is not None:
        raise ValueError("only a cell slot carries a cell")
    if slot_type == SLOT_TRAIN:
        return bytes(b for b in TRAINING_BYTES for _ in range(8))
    return bytes(64)


def slot_words(cell_or_none, slot_type, bad=False):
    # A bad cell goes out with its own data, and only its CRC is inverted
    data = _slot_bytes(cell_or_none, slot_type)
    return [int.from_bytes(data[8 * k:8 * k + 8], "big") for k in range(8)]


def frame_word(cell_or_none, slot_type, bad=False):
    crc = crc24(_slot_bytes(cell_or_none, slot_type))
    if bad:
        crc ^= 0xFFFFFF
    return (TX_MARKER << 26) | (_slot_type(slot_type) << 24) | crc


def lane_bits(words, frame_word):
    cycles = []
    for k, word in enumerate(words):
        lanes = [tuple((word >> (4 * i + 3 - j)) & 1 for j in range(4))
                 for i in range(DATA_LANES)]
        lanes.append(tuple((frame_word >> (31 - 4 * k - j)) & 1 for j in range(4)))
        lanes.append(CLOCK_LANE)
        cycles.append(lanes)
    return cycles


def decode_slot(cycles):
    if len(cycles) != 8 or any(len(lanes) != 18 for lanes in cycles):
        raise ValueError("a slot is 8 cycles of 18 lanes")

    data = bytearray()
    frame = 0
    for lanes in cycles:
        if tuple(lanes[17]) != CLOCK_LANE:
            raise ValueError("clock lane is not 0101")
        word = 0
        for i in range(DATA_LANES):
            for j, bit in enumerate(lanes[i]):
                word |= bit << (4 * i + 3 - j)
        data += word.to_bytes(8, "big")
        for bit in lanes[FRAME_LANE]:
            frame = (frame << 1) | bit

    if frame >> 26 != TX_MARKER:
        raise ValueError("slot marker not found")
    slot_type = (frame >> 24) & 3
    if slot_type == 3:
        raise ValueError("reserved slot type")
    return Slot(slot_type, bytes(data), crc24(data) == frame & 0xFFFFFF)


def fc_word(xoff, far_lock):
    if not 0 <= xoff < 1 << 32:
        raise ValueError("xoff is 32 bits")
    upper = (FC_SYNC << 52) | (bool(far_lock) << 51) | (xoff << 16)
    return upper | crc16((upper >> 16).to_bytes(6, "big"))


def fc_word_check(word):
    if not 0 <= word < 1 << 64:
        raise ValueError("a flow-control word is 64 bits")
    upper = word >> 16
    good = word >> 52 == FC_SYNC and crc16(upper.to_bytes(6, "big")) == word & 0xFFFF
    return good, (word >> 16) & 0xFFFFFFFF, bool((word >> 51) & 1)


def fc_lane_bits(word):
    return [tuple((word >> (63 - 4 * j - b)) & 1 for b in range(4)) for j in range(16)]
