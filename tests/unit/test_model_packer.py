"""Packing rule of the model, cell by cell and over random traffic."""

import random
import unittest

from hsmodel import cell, packer
from hsmodel.classify import Classifier

from test_model_common import CELL_BYTES, PlainPacker, header_bytes, random_bytes, subheader_word


def subheader(first, last, port, length):
    return subheader_word(first, last, port, length).to_bytes(2, "big")


class CellCompare(unittest.TestCase):

    def assertCells(self, actual, expected):
        actual = [bytes(item) for item in actual]
        self.assertEqual(len(actual), len(expected), msg="cell count")
        for index, (got, want) in enumerate(zip(actual, expected)):
            self.assertEqual(len(want), CELL_BYTES)
            self.assertEqual(len(got), CELL_BYTES, msg=f"cell {index} size")
            for position in range(CELL_BYTES):
                if got[position] != want[position]:
                    self.fail(f"cell {index} byte {position}: 0x{got[position]:02x}, "
                              f"expected 0x{want[position]:02x}")


class WorkedExample(CellCompare):

    def test_cells_a_to_f(self):
        generator = random.Random(31)
        long_frame = random_bytes(generator, 100)
        first_short = random_bytes(generator, 64)
        second_short = random_bytes(generator, 64)
        medium = random_bytes(generator, 65)

        header = bytes.fromhex("12000000")
        cell_a = header + bytes.fromhex("A83A") + long_frame[0:58]
        cell_b = (header + bytes.fromhex("682A") + long_frame[58:100]
                  + bytes.fromhex("800E") + first_short[0:14])
        cell_c = (header + bytes.fromhex("4032") + first_short[14:64]
                  + bytes.fromhex("9806") + second_short[0:6])
        cell_d = header + bytes.fromhex("583A") + second_short[6:64]
        cell_e = header + bytes.fromhex("883A") + medium[0:58]
        cell_f = header + bytes.fromhex("4807") + medium[58:65] + bytes(2) + bytes(49)

        model = packer.Packer()
        self.assertCells(model.frame(9, 5, long_frame), [cell_a])
        self.assertEqual(model.fill(9), 48)
        self.assertCells(model.frame(9, 0, first_short), [cell_b])
        self.assertEqual(model.fill(9), 56)
        self.assertCells(model.frame(9, 3, second_short), [cell_c, cell_d])
        self.assertFalse(model.is_open(9))
        self.assertCells(model.frame(9, 1, medium), [cell_e])
        self.assertTrue(model.is_open(9))
        self.assertEqual(model.fill(9), 13)

        # Close of F: pad sub-header in bytes 13 and 14, zero to byte 63
        self.assertCells(model.close(9), [cell_f])
        self.assertFalse(model.is_open(9))

    def test_example_cells_unpack(self):
        generator = random.Random(32)
        frames = [(5, random_bytes(generator, 100)), (0, random_bytes(generator, 64)),
                  (3, random_bytes(generator, 64)), (1, random_bytes(generator, 65))]
        model = packer.Packer()
        cells = []
        for port, data in frames:
            cells += model.frame(9, port, data)
        cells += model.close(9)
        self.assertEqual(len(cells), 6)

        reassembler = cell.Reassembler()
        done = []
        for item in cells:
            done += reassembler.push(9, item)
        self.assertEqual([(port, bytes(data)) for port, data in done], frames)


class FrameEdges(CellCompare):

    def setUp(self):
        self.model = packer.Packer()
        self.frame = random_bytes(random.Random(33), 115)

    def test_113_bytes_stays_open(self):
        data = self.frame[:113]
        first = header_bytes(40) + subheader(1, 0, 2, 58) + data[:58]
        self.assertCells(self.model.frame(40, 2, data), [first])
        self.assertTrue(self.model.is_open(40))
        self.assertEqual(self.model.fill(40), 61)
        second = header_bytes(40) + subheader(0, 1, 2, 55) + data[58:] + bytes(3)
        self.assertCells(self.model.close(40), [second])

    def test_114_bytes_closes_with_two_zero_bytes(self):
        data = self.frame[:114]
        first = header_bytes(40) + subheader(1, 0, 2, 58) + data[:58]
        second = header_bytes(40) + subheader(0, 1, 2, 56) + data[58:] + bytes(2)
        self.assertCells(self.model.frame(40, 2, data), [first, second])
        self.assertFalse(self.model.is_open(40))
        self.assertEqual(self.model.close(40), [])

    def test_115_bytes_closes_with_one_zero_byte(self):
        data = self.frame[:115]
        first = header_bytes(40) + subheader(1, 0, 2, 58) + data[:58]
        second = header_bytes(40) + subheader(0, 1, 2, 57) + data[58:] + bytes(1)
        self.assertCells(self.model.frame(40, 2, data), [first, second])
        self.assertFalse(self.model.is_open(40))
        self.assertEqual(self.model.close(40), [])


class Close(CellCompare):

    def setUp(self):
        generator = random.Random(34)
        self.model = packer.Packer()
        self.lead = random_bytes(generator, 20)
        self.data = random_bytes(generator, 40)

    # A 20-byte frame leaves fill 26, and a second frame of 36 - free bytes
    # then leaves exactly the free bytes wanted
    def second_frame(self, free):
        self.assertEqual(self.model.frame(77, 6, self.lead), [])
        self.assertEqual(self.model.fill(77), 26)
        length = 36 - free
        body = (header_bytes(77) + subheader(1, 1, 6, 20) + self.lead
                + subheader(1, 1, 4, length) + self.data[:length])
        return self.model.frame(77, 4, self.data[:length]), body

    def test_zero_free_bytes(self):
        closed, body = self.second_frame(0)
        self.assertCells(closed, [body])
        self.assertFalse(self.model.is_open(77))
        self.assertEqual(self.model.close(77), [])

    def test_one_free_byte(self):
        closed, body = self.second_frame(1)
        self.assertCells(closed, [body + bytes(1)])
        self.assertEqual(self.model.close(77), [])

    def test_two_free_bytes(self):
        closed, body = self.second_frame(2)
        self.assertCells(closed, [body + bytes(2)])
        self.assertEqual(self.model.close(77), [])

    def test_three_free_bytes(self):
        closed, body = self.second_frame(3)
        self.assertEqual(closed, [])
        self.assertEqual(self.model.fill(77), 61)
        self.assertCells(self.model.close(77), [body + bytes(3)])
        self.assertFalse(self.model.is_open(77))

    # An open cell holds at least one byte of a segment, so 57 free bytes is
    # the most a close can meet
    def test_most_free_bytes(self):
        self.assertEqual(self.model.frame(77, 7, self.data[:1]), [])
        self.assertEqual(self.model.fill(77), 7)
        expected = header_bytes(77) + subheader(1, 1, 7, 1) + self.data[:1] + bytes(57)
        self.assertCells(self.model.close(77), [expected])

    def test_close_without_open_cell(self):
        self.assertEqual(self.model.close(77), [])
        self.assertFalse(self.model.is_open(77))

    def test_close_leaves_other_contexts(self):
        self.model.frame(76, 0, self.lead)
        self.model.frame(77, 1, self.lead)
        self.assertEqual(len(self.model.close(76)), 1)
        self.assertTrue(self.model.is_open(77))
        self.assertEqual(self.model.fill(77), 26)


class Sweep(CellCompare):

    # Every length into an empty context against the rule as written
    def test_lengths_into_empty_context(self):
        generator = random.Random(35)
        for length in range(1, 400):
            data = random_bytes(generator, length)
            model, plain = packer.Packer(), PlainPacker()
            with self.subTest(length=length):
                self.assertCells(model.frame(20, 3, data), plain.frame(20, 3, data))
                self.assertEqual(model.is_open(20), 20 in plain.open_cells)
                if model.is_open(20):
                    self.assertEqual(model.fill(20), len(plain.open_cells[20]))
                self.assertCells(model.close(20), plain.close(20))

    # The cells a frame opens never exceed what admission reserved for it
    def test_reservation_covers_opened_cells(self):
        generator = random.Random(36)
        lengths = list(range(1, 130)) + list(range(170, 1523, 29)) + [1518, 1522]
        for start_fill in [0] + list(range(7, 62)):
            for length in lengths:
                model = packer.Packer()
                if start_fill:
                    model.frame(1, 0, bytes(start_fill - 6))
                was_open = model.is_open(1)
                closed = model.frame(1, 1, random_bytes(generator, length))
                opened = len(closed) + model.is_open(1) - was_open
                self.assertLessEqual(opened, Classifier.reservation(length),
                                     msg=f"fill {start_fill} length {length}")


class RoundTrip(CellCompare):

    def random_events(self, seed, count):
        generator = random.Random(seed)
        contexts = [0, 1, 9, 63, 64, 126, 127] + generator.sample(range(2, 126), 9)
        events = []
        for _ in range(count):
            ctx = generator.choice(contexts)
            if generator.random() < 0.15:
                events.append(("close", ctx))
                continue
            pick = generator.random()
            if pick < 0.5:
                length = generator.randint(1, 130)
            elif pick < 0.8:
                length = generator.randint(64, 300)
            else:
                length = generator.randint(64, 1522)
            events.append(("frame", ctx, generator.randrange(8), random_bytes(generator, length)))
        events += [("close", ctx) for ctx in contexts]
        return events

    # Lists here run to thousands of cells, so report the first difference
    # only, because the default list diff takes minutes
    def assertSameList(self, actual, expected, what):
        for index, (got, want) in enumerate(zip(actual, expected)):
            if got != want:
                self.fail(f"{what}: first difference at item {index}")
        self.assertEqual(len(actual), len(expected), msg=f"{what}: length")

    def run_events(self, seed):
        events = self.random_events(seed, 1500)
        model, plain = packer.Packer(), PlainPacker()
        emitted, expected = [], []
        for event in events:
            ctx = event[1]
            if event[0] == "frame":
                _, _, port, data = event
                emitted += [(ctx, bytes(item)) for item in model.frame(ctx, port, data)]
                expected += [(ctx, item) for item in plain.frame(ctx, port, data)]
            else:
                emitted += [(ctx, bytes(item)) for item in model.close(ctx)]
                expected += [(ctx, item) for item in plain.close(ctx)]

        # Against the rule as written, in emission order
        self.assertSameList(emitted, expected, "packer cells")

        # pack() gives the same cells per context
        batch = packer.pack(events)
        for ctx in set(batch) | {ctx for ctx, _ in emitted}:
            self.assertSameList([bytes(item) for item in batch.get(ctx, [])],
                                [item for c, item in emitted if c == ctx], f"pack() context {ctx}")

        # Every frame comes back in order within its context
        reassembler = cell.Reassembler()
        received = {}
        for ctx, item in emitted:
            self.assertEqual(item[:4], header_bytes(ctx))
            for port, data in reassembler.push(ctx, item):
                received.setdefault(ctx, []).append((port, bytes(data)))
        sent = {}
        for event in events:
            if event[0] == "frame":
                sent.setdefault(event[1], []).append((event[2], event[3]))
        self.assertEqual(sorted(received), sorted(sent))
        for ctx in sent:
            self.assertSameList(received[ctx], sent[ctx], f"frames of context {ctx}")
        self.assertEqual(reassembler.pending(), {})

    def test_seed_1(self):
        self.run_events(1)

    def test_seed_2(self):
        self.run_events(2)


if __name__ == "__main__":
    unittest.main()
