"""Bit-serial CRCs, test frames and a plain packer for the model tests."""

import random

CELL_BYTES = 64
TRAINING = bytes.fromhex("FF00FF00F00FCC33")
SLOT_CODES = {"idle": 0, "cell": 1, "training": 2}

# Published check values for the ASCII string 123456789
CHECK_INPUT = b"123456789"
CHECK_FCS32 = 0xCBF43926
CHECK_CRC24 = 0x21CF02
CHECK_CRC16 = 0x29B1

# Bit-serial CRC register


def bits_msb_first(data):
    for byte in data:
        for shift in range(7, -1, -1):
            yield (byte >> shift) & 1


def bits_lsb_first(data):
    for byte in data:
        for shift in range(8):
            yield (byte >> shift) & 1


def crc_register(bits, width, poly, init):
    mask = (1 << width) - 1
    register = init
    for bit in bits:
        feedback = ((register >> (width - 1)) & 1) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register


def reflect(value, width):
    result = 0
    for position in range(width):
        if value >> position & 1:
            result |= 1 << (width - 1 - position)
    return result


# Ethernet sends each byte least significant bit first, and the register is
# read out reflected and inverted, which gives the usual FCS value.
def serial_fcs32(data):
    register = crc_register(bits_lsb_first(data), 32, 0x04C11DB7, 0xFFFFFFFF)
    return reflect(register, 32) ^ 0xFFFFFFFF


def serial_crc24(data):
    return crc_register(bits_msb_first(data), 24, 0x864CFB, 0xB704CE)


def serial_crc16(data):
    return crc_register(bits_msb_first(data), 16, 0x1021, 0xFFFF)


# Frames


def build_frame(length, vid=None, pcp=0, dei=0, tpid=0x8100, seed=0, good_fcs=True):
    generator = random.Random(seed)
    header = bytes.fromhex("02000000aa01") + bytes.fromhex("02000000bb02")
    if vid is not None:
        tci = (pcp << 13) | (dei << 12) | vid
        header += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    header += (0x88B5).to_bytes(2, "big")
    body = (header + generator.randbytes(max(0, length - 4 - len(header))))[:length - 4]
    fcs = serial_fcs32(body)
    if not good_fcs:
        fcs ^= 0x00000100
    return body + fcs.to_bytes(4, "little")


# Cells


def header_bytes(ctx):
    return ((ctx >> 2) << 27 | (ctx & 3) << 25).to_bytes(4, "big")


def subheader_word(first, last, port, length):
    return int(first) << 15 | int(last) << 14 | port << 11 | length


class PlainPacker:
    """The packing rule as written, one bytearray per open cell."""

    def __init__(self):
        self.open_cells = {}

    def frame(self, ctx, port, data):
        closed = []
        offset = 0
        while offset < len(data):
            cell = self.open_cells.setdefault(ctx, bytearray(header_bytes(ctx)))
            count = min(len(data) - offset, CELL_BYTES - len(cell) - 2)
            word = subheader_word(offset == 0, offset + count == len(data), port, count)
            cell += word.to_bytes(2, "big") + data[offset:offset + count]
            offset += count
            if CELL_BYTES - len(cell) < 3:
                closed.append(bytes(cell.ljust(CELL_BYTES, b"\0")))
                del self.open_cells[ctx]
        return closed

    # The pad sub-header and the bytes after it are all zero
    def close(self, ctx):
        cell = self.open_cells.pop(ctx, None)
        return [] if cell is None else [bytes(cell.ljust(CELL_BYTES, b"\0"))]


def random_bytes(generator, count):
    return generator.randbytes(count)


def slot_code(slot_type):
    return SLOT_CODES.get(slot_type, slot_type)
