"""Transmit slot lanes, training pattern and flow-control words."""

import random
import unittest

from hsmodel import link
from test_crc import crc16_reference, crc24_reference

IDLE, CELL, TRAINING = 0, 1, 2
TRAINING_PATTERN = bytes.fromhex("FF00FF00F00FCC33")


def slot_bytes(words):
    return b"".join(word.to_bytes(8, "big") for word in words)


class SlotContents(unittest.TestCase):

    def test_training_bytes(self):
        self.assertEqual(bytes(link.TRAINING_BYTES), TRAINING_PATTERN)

    def test_training_slot(self):
        words = link.slot_words(None, TRAINING)
        self.assertEqual(slot_bytes(words), b"".join(bytes([t]) * 8 for t in TRAINING_PATTERN))

    def test_idle_slot(self):
        self.assertEqual(slot_bytes(link.slot_words(None, IDLE)), bytes(64))

    def test_cell_words(self):
        data = bytes(range(64))
        words = link.slot_words(data, CELL)
        self.assertEqual(len(words), 8)
        self.assertEqual(words[0], 0x0001020304050607)
        self.assertEqual(slot_bytes(words), data)

    def test_frame_word(self):
        rng = random.Random(3)
        data = bytes(rng.randrange(256) for _ in range(64))
        cases = [(data, CELL, data), (None, IDLE, bytes(64)),
                 (None, TRAINING, b"".join(bytes([t]) * 8 for t in TRAINING_PATTERN))]
        for cell, kind, content in cases:
            with self.subTest(kind=kind):
                word = link.frame_word(cell, kind)
                self.assertEqual(word >> 26, 0b110100)
                self.assertEqual((word >> 24) & 3, kind)
                self.assertEqual(word & 0xFFFFFF, crc24_reference(content))

    def test_bad_cell_inverts_crc(self):
        data = bytes(range(64, 128))
        good = link.frame_word(data, CELL)
        bad = link.frame_word(data, CELL, bad=True)
        self.assertEqual(bad >> 24, good >> 24)
        self.assertEqual(bad & 0xFFFFFF, (~crc24_reference(data)) & 0xFFFFFF)


class Lanes(unittest.TestCase):

    def test_lane_mapping(self):
        rng = random.Random(5)
        data = bytes(rng.randrange(256) for _ in range(64))
        words = link.slot_words(data, CELL)
        frame = link.frame_word(data, CELL)
        cycles = link.lane_bits(words, frame)
        self.assertEqual(len(cycles), 8)
        for k, lanes in enumerate(cycles):
            self.assertEqual(len(lanes), 18)
            for i in range(16):
                expected = tuple((words[k] >> (4 * i + b)) & 1 for b in (3, 2, 1, 0))
                self.assertEqual(tuple(lanes[i]), expected, f"cycle {k} lane {i}")
            expected_frame = tuple((frame >> (31 - 4 * k - b)) & 1 for b in range(4))
            self.assertEqual(tuple(lanes[16]), expected_frame, f"cycle {k} frame lane")
            self.assertEqual(tuple(lanes[17]), (0, 1, 0, 1))

    def test_decode_round_trip(self):
        data = bytes(range(1, 65))
        cycles = link.lane_bits(link.slot_words(data, CELL), link.frame_word(data, CELL))
        slot = link.decode_slot(cycles)
        self.assertEqual(slot.type, CELL)
        self.assertEqual(bytes(slot.data), data)
        self.assertTrue(slot.crc_good)

    def test_decode_detects_flipped_bit(self):
        data = bytes(range(1, 65))
        cycles = [[list(lane) for lane in lanes]
                  for lanes in link.lane_bits(link.slot_words(data, CELL), link.frame_word(data, CELL))]
        cycles[3][7][2] ^= 1
        self.assertFalse(link.decode_slot(cycles).crc_good)

    def test_decode_bad_cell(self):
        data = bytes(64)
        cycles = link.lane_bits(link.slot_words(data, CELL), link.frame_word(data, CELL, bad=True))
        self.assertFalse(link.decode_slot(cycles).crc_good)


class FlowControlWord(unittest.TestCase):

    def test_layout(self):
        for xoff, far_lock in [(0, False), (0xFFFFFFFF, True), (0x80000001, True), (0x12345678, False)]:
            with self.subTest(xoff=xoff, far_lock=far_lock):
                word = link.fc_word(xoff, far_lock)
                self.assertEqual(word >> 52, 0xE4B)
                self.assertEqual((word >> 51) & 1, int(far_lock))
                self.assertEqual((word >> 48) & 7, 0)
                self.assertEqual((word >> 16) & 0xFFFFFFFF, xoff)
                self.assertEqual(word & 0xFFFF, crc16_reference((word >> 16).to_bytes(6, "big")))
                self.assertEqual(link.fc_word_check(word), (True, xoff, far_lock))

    def test_every_single_bit_error_detected(self):
        word = link.fc_word(0x0F0F00FF, True)
        for bit in range(64):
            with self.subTest(bit=bit):
                self.assertFalse(link.fc_word_check(word ^ (1 << bit))[0])

    def test_lane_order(self):
        word = link.fc_word(0xA5A5C3C3, True)
        cycles = link.fc_lane_bits(word)
        self.assertEqual(len(cycles), 16)
        for j, bits in enumerate(cycles):
            expected = tuple((word >> (63 - 4 * j - n)) & 1 for n in range(4))
            self.assertEqual(tuple(bits), expected, f"cycle {j}")


if __name__ == "__main__":
    unittest.main()
