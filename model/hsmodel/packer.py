"""Packing rule of the cell format, one open cell per context."""

from .cell import CELL_BYTES, SUBHDR_BYTES, encode_header, encode_subheader


class Packer:
    def __init__(self):
        self._open = {}

    def is_open(self, ctx):
        return ctx in self._open

    def fill(self, ctx):
        return len(self._open.get(ctx, b""))

    def frame(self, ctx, port, data):
        if not 0 <= ctx < 128:
            raise ValueError("context out of range")
        if not data:
            raise ValueError("empty frame")

        closed = []
        sent = 0
        while sent < len(data):
            cell = self._open.setdefault(ctx, bytearray(encode_header(ctx >> 2, ctx & 3)))

            count = min(len(data) - sent, CELL_BYTES - len(cell) - SUBHDR_BYTES)
            last = sent + count == len(data)
            cell += encode_subheader(sent == 0, last, port, count)
            cell += data[sent:sent + count]
            sent += count

            if CELL_BYTES - len(cell) < 3:
                closed += self.close(ctx)
        return closed

    def close(self, ctx):
        cell = self._open.pop(ctx, None)
        if cell is None:
            return []

        # A zero sub-header and zero bytes after it are all zero, as are the
        # one or two pad bytes of a nearly full cell.
        return [bytes(cell) + bytes(CELL_BYTES - len(cell))]


def pack(events):
    packer = Packer()
    cells = {}
    for event in events:
        if event[0] == "frame":
            _, ctx, port, data = event
            closed = packer.frame(ctx, port, data)
        elif event[0] == "close":
            ctx = event[1]
            closed = packer.close(ctx)
        else:
            raise ValueError(f"unknown event {event[0]!r}")
        if closed:
            cells.setdefault(ctx, []).extend(closed)
    return cells
