"""Cell header, sub-headers, unpacking and frame reassembly."""

from collections import namedtuple

CELL_BYTES = 64
HEADER_BYTES = 4
SUBHDR_BYTES = 2
MAX_SEGMENT = CELL_BYTES - HEADER_BYTES - SUBHDR_BYTES

Segment = namedtuple("Segment", "first last port data")


def encode_header(dest, cls):
    if not 0 <= dest < 32 or not 0 <= cls < 4:
        raise ValueError("destination or class out of range")
    return ((dest << 27) | (cls << 25)).to_bytes(4, "big")


def decode_header(b):
    word = int.from_bytes(b[:4], "big")
    return dict(dest=word >> 27, cls=(word >> 25) & 3, type=(word >> 23) & 3,
                reserved=(word >> 16) & 0x7F, seq=word & 0xFFFF)


def encode_subheader(first, last, port, length):
    if not 0 <= port < 8 or not 0 <= length <= MAX_SEGMENT:
        raise ValueError("port or length out of range")
    word = (bool(first) << 15) | (bool(last) << 14) | (port << 11) | length
    return word.to_bytes(2, "big")


def decode_subheader(b):
    word = int.from_bytes(b[:2], "big")
    return dict(first=bool(word >> 15), last=bool((word >> 14) & 1),
                port=(word >> 11) & 7, reserved=(word >> 6) & 0x1F,
                length=word & 0x3F)


def unpack_cell(cell):
    if len(cell) != CELL_BYTES:
        raise ValueError(f"cell has {len(cell)} bytes")
    if decode_header(cell)["type"] != 0:
        raise ValueError("cell type is not data")

    segments = []
    offset = HEADER_BYTES
    while CELL_BYTES - offset >= 3:
        sub = decode_subheader(cell[offset:offset + 2])
        if sub["length"] == 0:
            if any(cell[offset:]):
                raise ValueError(f"padding at byte {offset} is not zero")
            break
        if sub["reserved"]:
            raise ValueError(f"reserved sub-header bits set at byte {offset}")
        end = offset + SUBHDR_BYTES + sub["length"]
        if end > CELL_BYTES:
            raise ValueError(f"segment at byte {offset} runs past the cell")

        # The packing rule only splits a frame where a cell is full, so a
        # continuation must open the payload and an unfinished segment must
        # end at byte 63.
        if not sub["first"] and segments:
            raise ValueError(f"continuation segment at byte {offset}")
        if not sub["last"] and end != CELL_BYTES:
            raise ValueError(f"unfinished segment at byte {offset} ends early")

        segments.append(Segment(sub["first"], sub["last"], sub["port"],
                                bytes(cell[offset + SUBHDR_BYTES:end])))
        offset = end
    else:
        if any(cell[offset:]):
            raise ValueError(f"tail bytes from {offset} are not zero")
    return segments


class Reassembler:
    def __init__(self):
        self._partial = {}

    def push(self, ctx, cell):
        header = decode_header(cell)
        if header["dest"] * 4 + header["cls"] != ctx:
            raise ValueError(f"cell header does not match context {ctx}")

        done = []
        for segment in unpack_cell(cell):
            partial = self._partial.get(ctx)
            if segment.first:
                if partial is not None:
                    raise ValueError(f"context {ctx}: new frame before the last one ended")
                partial = (segment.port, b"")
            elif partial is None:
                raise ValueError(f"context {ctx}: continuation without a first segment")
            elif partial[0] != segment.port:
                raise ValueError(f"context {ctx}: continuation from another port")

            partial = (partial[0], partial[1] + segment.data)
            if segment.last:
                done.append(partial)
                self._partial.pop(ctx, None)
            else:
                self._partial[ctx] = partial
        return done

    def pending(self):
        return dict(self._partial)
