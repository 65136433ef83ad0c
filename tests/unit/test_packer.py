"""Packing rule, closes and reassembly."""

import random
import unittest

from hsmodel import cell
from hsmodel.packer import Packer, pack


def frame_bytes(length, tag):
    return bytes((tag * 31 + i) & 0xFF for i in range(length))


def subheader(first, last, port, length):
    value = (first << 15) | (last << 14) | (port << 11) | length
    return value.to_bytes(2, "big")


def pad(body):
    return body + bytes(64 - len(body))


class WorkedExample(unittest.TestCase):

    def test_context_9(self):
        long_frame = frame_bytes(100, 1)
        first_64 = frame_bytes(64, 2)
        second_64 = frame_bytes(64, 3)
        last_65 = frame_bytes(65, 4)
        header = bytes.fromhex("12000000")

        expected = [
            header + subheader(1, 0, 5, 58) + long_frame[:58],
            header + subheader(0, 1, 5, 42) + long_frame[58:] + subheader(1, 0, 0, 14) + first_64[:14],
            header + subheader(0, 1, 0, 50) + first_64[14:] + subheader(1, 0, 3, 6) + second_64[:6],
            header + subheader(0, 1, 3, 58) + second_64[6:],
            header + subheader(1, 0, 1, 58) + last_65[:58],
        ]
        for index, body in enumerate(expected):
            self.assertEqual(len(body), 64, f"expected cell {index} is not 64 bytes")

        packer = Packer()
        cells = []
        cells += packer.frame(9, 5, long_frame)
        cells += packer.frame(9, 0, first_64)
        cells += packer.frame(9, 3, second_64)
        cells += packer.frame(9, 1, last_65)
        self.assertEqual([bytes(c) for c in cells], expected)

        # F stays open with 51 bytes free
        self.assertTrue(packer.is_open(9))
        self.assertEqual(packer.fill(9), 13)

        closed = packer.close(9)
        self.assertEqual(len(closed), 1)
        cell_f = bytes(closed[0])
        self.assertEqual(cell_f[:13], header + subheader(0, 1, 1, 7) + last_65[58:])
        self.assertEqual(cell_f[13:], bytes(51))
        self.assertFalse(packer.is_open(9))


class EdgeLengths(unittest.TestCase):

    def run_frame(self, length):
        packer = Packer()
        data = frame_bytes(length, 7)
        return packer, [bytes(c) for c in packer.frame(0, 2, data)], data

    def test_114_closes_with_two_pad_bytes(self):
        packer, cells, data = self.run_frame(114)
        header = bytes(4)
        self.assertEqual(cells, [
            header + subheader(1, 0, 2, 58) + data[:58],
            header + subheader(0, 1, 2, 56) + data[58:] + bytes(2),
        ])
        self.assertFalse(packer.is_open(0))

    def test_115_closes_with_one_pad_byte(self):
        packer, cells, data = self.run_frame(115)
        header = bytes(4)
        self.assertEqual(cells, [
            header + subheader(1, 0, 2, 58) + data[:58],
            header + subheader(0, 1, 2, 57) + data[58:] + bytes(1),
        ])
        self.assertFalse(packer.is_open(0))

    def test_113_leaves_cell_open(self):
        packer, cells, data = self.run_frame(113)
        self.assertEqual(cells, [bytes(4) + subheader(1, 0, 2, 58) + data[:58]])
        self.assertTrue(packer.is_open(0))
        self.assertEqual(packer.fill(0), 61)
        closed = [bytes(c) for c in packer.close(0)]
        self.assertEqual(closed, [bytes(4) + subheader(0, 1, 2, 55) + data[58:] + bytes(3)])


class Close(unittest.TestCase):
    """Closes by free bytes left in the cell (64 less the fill)."""

    def open_with_frame(self, length):
        packer = Packer()
        cells = packer.frame(4, 6, frame_bytes(length, 9))
        return packer, cells

    def test_no_open_cell(self):
        packer = Packer()
        self.assertEqual(packer.close(4), [])

    def test_zero_free(self):
        packer, cells = self.open_with_frame(58)
        self.assertEqual(len(cells), 1)
        self.assertFalse(packer.is_open(4))
        self.assertEqual(packer.close(4), [])

    def test_one_free(self):
        packer, cells = self.open_with_frame(57)
        self.assertEqual([bytes(c)[-1:] for c in cells], [bytes(1)])
        self.assertFalse(packer.is_open(4))
        self.assertEqual(packer.close(4), [])

    def test_two_free(self):
        packer, cells = self.open_with_frame(56)
        self.assertEqual([bytes(c)[-2:] for c in cells], [bytes(2)])
        self.assertFalse(packer.is_open(4))
        self.assertEqual(packer.close(4), [])

    def test_three_free(self):
        packer, cells = self.open_with_frame(55)
        self.assertEqual(cells, [])
        self.assertEqual(packer.fill(4), 61)
        closed = [bytes(c) for c in packer.close(4)]
        self.assertEqual(len(closed), 1)
        self.assertEqual(closed[0][61:], bytes(3))

    # A segment is never empty, so 57 is the most an open cell can have free.
    def test_most_free(self):
        packer, cells = self.open_with_frame(1)
        self.assertEqual(cells, [])
        self.assertEqual(packer.fill(4), 7)
        closed = [bytes(c) for c in packer.close(4)]
        self.assertEqual(closed, [pad(bytes.fromhex("08000000") + subheader(1, 1, 6, 1) + frame_bytes(1, 9))])

    def test_close_is_idempotent(self):
        packer, _ = self.open_with_frame(20)
        self.assertEqual(len(packer.close(4)), 1)
        self.assertEqual(packer.close(4), [])

    def test_other_context_untouched(self):
        packer, _ = self.open_with_frame(20)
        packer.frame(5, 1, frame_bytes(20, 1))
        packer.close(4)
        self.assertTrue(packer.is_open(5))


class RoundTrip(unittest.TestCase):

    def test_random_sequences(self):
        rng = random.Random(2026)
        for trial in range(20):
            events = []
            sent = {}
            for _ in range(rng.randrange(5, 60)):
                ctx = rng.choice([0, 9, 77, 127])
                if rng.random() < 0.2:
                    events.append(("close", ctx))
                else:
                    port = rng.randrange(8)
                    length = rng.choice([1, 2, 57, 58, 59, 64, 65, 113, 114, 115, 116,
                                         rng.randrange(1, 1523)])
                    data = bytes(rng.randrange(256) for _ in range(length))
                    events.append(("frame", ctx, port, data))
                    sent.setdefault(ctx, []).append((port, data))
            for ctx in sent:
                events.append(("close", ctx))

            cells = pack(events)

            # incremental packer gives the same stream
            packer = Packer()
            stepwise = {}
            for event in events:
                out = packer.frame(*event[1:]) if event[0] == "frame" else packer.close(event[1])
                stepwise.setdefault(event[1], []).extend(bytes(c) for c in out)
            self.assertEqual({k: [bytes(c) for c in v] for k, v in cells.items() if v},
                             {k: v for k, v in stepwise.items() if v})

            reassembler = cell.Reassembler()
            received = {}
            for ctx, stream in cells.items():
                for raw in stream:
                    self.assertEqual(len(raw), 64)
                    header = cell.decode_header(bytes(raw)[:4])
                    self.assertEqual(header["dest"] * 4 + header["cls"], ctx)
                    for port, data in reassembler.push(ctx, bytes(raw)):
                        received.setdefault(ctx, []).append((port, bytes(data)))
            with self.subTest(trial=trial):
                self.assertEqual(received, sent)
                self.assertFalse(reassembler.pending())


if __name__ == "__main__":
    unittest.main()
