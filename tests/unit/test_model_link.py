"""Transmit slots and flow-control words of the model, as seen on the lanes."""

import copy
import random
import unittest

from hsmodel import link

from test_model_common import TRAINING, random_bytes, serial_crc16, serial_crc24, slot_code

MARKER = 0b110100
FC_SYNC = 0xE4B


def expected_frame_word(slot_type, data, bad=False):
    crc = serial_crc24(data)
    if bad:
        crc ^= 0xFFFFFF
    return MARKER << 26 | slot_type << 24 | crc


def expected_lanes(words, frame_word):
    cycles = []
    for k, word in enumerate(words):
        lanes = [tuple(word >> (4 * i + shift) & 1 for shift in (3, 2, 1, 0)) for i in range(16)]
        lanes.append(tuple(frame_word >> (31 - 4 * k - shift) & 1 for shift in range(4)))
        lanes.append((0, 1, 0, 1))
        cycles.append(lanes)
    return cycles


def as_lists(cycles):
    return [[tuple(lane) for lane in cycle] for cycle in cycles]


class SlotWords(unittest.TestCase):

    def setUp(self):
        self.cell = random_bytes(random.Random(41), 64)

    def test_cell_words(self):
        words = link.slot_words(self.cell, "cell")
        self.assertEqual(len(words), 8)
        for k in range(8):
            self.assertEqual(words[k], int.from_bytes(self.cell[8 * k:8 * k + 8], "big"), msg=f"W[{k}]")

    def test_byte_zero_in_top_bits(self):
        marked = bytes([0xA5]) + bytes(63)
        self.assertEqual(link.slot_words(marked, "cell")[0], 0xA5 << 56)

    def test_idle_words(self):
        self.assertEqual(list(link.slot_words(None, "idle")), [0] * 8)

    def test_training_bytes(self):
        self.assertEqual(bytes(link.TRAINING_BYTES), TRAINING)
        words = link.slot_words(None, "training")
        for k in range(8):
            self.assertEqual(words[k], int.from_bytes(bytes([TRAINING[k]]) * 8, "big"), msg=f"W[{k}]")

    def test_numeric_and_named_types_agree(self):
        for name, code in (("idle", 0), ("cell", 1), ("training", 2)):
            data = self.cell if name == "cell" else None
            with self.subTest(type=name):
                self.assertEqual(list(link.slot_words(data, name)), list(link.slot_words(data, code)))
                self.assertEqual(link.frame_word(data, name), link.frame_word(data, code))


class FrameWord(unittest.TestCase):

    def setUp(self):
        self.cell = random_bytes(random.Random(42), 64)

    def test_cell(self):
        self.assertEqual(link.frame_word(self.cell, "cell"), expected_frame_word(1, self.cell))

    def test_idle(self):
        self.assertEqual(link.frame_word(None, "idle"), expected_frame_word(0, bytes(64)))

    def test_training(self):
        slot = b"".join(bytes([byte]) * 8 for byte in TRAINING)
        self.assertEqual(link.frame_word(None, "training"), expected_frame_word(2, slot))

    def test_bad_cell_inverts_crc(self):
        self.assertEqual(link.frame_word(self.cell, "cell", bad=True),
                         expected_frame_word(1, self.cell, bad=True))
        self.assertEqual(link.slot_words(self.cell, "cell", bad=True), link.slot_words(self.cell, "cell"))

    def test_field_positions(self):
        word = link.frame_word(self.cell, "cell")
        self.assertEqual(word >> 26, MARKER)
        self.assertEqual(word >> 24 & 3, 1)
        self.assertEqual(word & 0xFFFFFF, serial_crc24(self.cell))


class Lanes(unittest.TestCase):

    def setUp(self):
        self.cell = random_bytes(random.Random(43), 64)

    def test_random_cell(self):
        words = link.slot_words(self.cell, "cell")
        frame_word = link.frame_word(self.cell, "cell")
        cycles = link.lane_bits(words, frame_word)
        self.assertEqual(len(cycles), 8)
        self.assertEqual(as_lists(cycles), expected_lanes(words, frame_word))

    # One set bit of the cell must appear on exactly one lane, in the
    # cycle and position the lane order gives
    def test_every_data_bit(self):
        for bit in range(512):
            byte, shift = bit // 8, 7 - bit % 8
            data = bytearray(64)
            data[byte] = 1 << shift
            words = [int.from_bytes(data[8 * k:8 * k + 8], "big") for k in range(8)]
            cycles = as_lists(link.lane_bits(words, 0))
            k = byte // 8
            position = (7 - byte % 8) * 8 + shift
            lane, order = position // 4, 3 - position % 4
            ones = [(c, i, o) for c in range(8) for i in range(16) for o in range(4) if cycles[c][i][o]]
            self.assertEqual(ones, [(k, lane, order)], msg=f"byte {byte} bit {shift}")

    def test_first_and_last_bits_of_a_word(self):
        cycles = as_lists(link.lane_bits([1 << 63] + [0] * 7, 0))
        self.assertEqual(cycles[0][15], (1, 0, 0, 0))
        cycles = as_lists(link.lane_bits([1] + [0] * 7, 0))
        self.assertEqual(cycles[0][0], (0, 0, 0, 1))

    def test_frame_lane_msb_first(self):
        for bit in range(32):
            cycles = as_lists(link.lane_bits([0] * 8, 1 << bit))
            k, order = (31 - bit) // 4, (31 - bit) % 4
            expected = tuple(1 if n == order else 0 for n in range(4))
            self.assertEqual(cycles[k][16], expected, msg=f"FL[{bit}]")
            for other in range(8):
                if other != k:
                    self.assertEqual(cycles[other][16], (0, 0, 0, 0))

    def test_clock_lane(self):
        cycles = as_lists(link.lane_bits(link.slot_words(self.cell, "cell"), 0xFFFFFFFF))
        for cycle in cycles:
            self.assertEqual(len(cycle), 18)
            self.assertEqual(cycle[17], (0, 1, 0, 1))

    def test_training_on_every_lane(self):
        words = link.slot_words(None, "training")
        cycles = as_lists(link.lane_bits(words, link.frame_word(None, "training")))
        for k in range(8):
            nibbles = {cycles[k][i] for i in range(16)}
            high = tuple(TRAINING[k] >> shift & 1 for shift in (7, 6, 5, 4))
            low = tuple(TRAINING[k] >> shift & 1 for shift in (3, 2, 1, 0))
            self.assertEqual(nibbles, {high, low}, msg=f"cycle {k}")


class DecodeSlot(unittest.TestCase):

    def setUp(self):
        self.cell = random_bytes(random.Random(44), 64)

    def send(self, data, slot_type, bad=False):
        words = link.slot_words(data, slot_type, bad=bad)
        return link.lane_bits(words, link.frame_word(data, slot_type, bad=bad))

    def test_round_trip(self):
        cases = [(self.cell, "cell", 1, self.cell), (None, "idle", 0, bytes(64)),
                 (None, "training", 2, b"".join(bytes([byte]) * 8 for byte in TRAINING))]
        for data, name, code, expected in cases:
            with self.subTest(type=name):
                slot = link.decode_slot(self.send(data, name))
                self.assertEqual(slot_code(slot.type), code)
                self.assertEqual(bytes(slot.data), expected)
                self.assertTrue(slot.crc_good)

    def test_bad_cell_fails_crc(self):
        slot = link.decode_slot(self.send(self.cell, "cell", bad=True))
        self.assertFalse(slot.crc_good)

    # Data lanes anywhere, the frame lane only in its CRC cycles (2 to 7)
    def test_flipped_bits_fail_crc(self):
        generator = random.Random(45)
        cycles = as_lists(self.send(self.cell, "cell"))
        for _ in range(60):
            lane = generator.randrange(17)
            k = generator.randrange(2 if lane == 16 else 0, 8)
            order = generator.randrange(4)
            damaged = copy.deepcopy(cycles)
            nibble = list(damaged[k][lane])
            nibble[order] ^= 1
            damaged[k][lane] = tuple(nibble)
            with self.subTest(cycle=k, lane=lane, order=order):
                self.assertFalse(link.decode_slot(damaged).crc_good)


class FlowControlWord(unittest.TestCase):

    def test_layout(self):
        generator = random.Random(46)
        for _ in range(50):
            xoff, far_lock = generator.getrandbits(32), generator.random() < 0.5
            word = link.fc_word(xoff, far_lock)
            with self.subTest(xoff=hex(xoff), far_lock=far_lock):
                self.assertEqual(word >> 52, FC_SYNC)
                self.assertEqual(word >> 51 & 1, int(far_lock))
                self.assertEqual(word >> 48 & 7, 0)
                self.assertEqual(word >> 16 & 0xFFFFFFFF, xoff)
                self.assertEqual(word & 0xFFFF, serial_crc16((word >> 16).to_bytes(6, "big")))

    def test_xoff_bit_order(self):
        for dest in range(32):
            word = link.fc_word(1 << dest, False)
            self.assertEqual(word >> 16 & 0xFFFFFFFF, 1 << dest, msg=f"destination {dest}")
            self.assertEqual(word >> (16 + dest) & 1, 1)

    def test_check_good_words(self):
        for xoff, far_lock in ((0, False), (0xFFFFFFFF, True), (0x80000001, True), (0x00012340, False)):
            good, got_xoff, got_lock = link.fc_word_check(link.fc_word(xoff, far_lock))
            self.assertTrue(good)
            self.assertEqual((got_xoff, bool(got_lock)), (xoff, far_lock))

    def test_check_single_bit_errors(self):
        word = link.fc_word(0x5A5AC3C3, True)
        for bit in range(64):
            self.assertFalse(link.fc_word_check(word ^ 1 << bit)[0], msg=f"bit {bit}")

    def test_check_wrong_sync_with_good_crc(self):
        upper = (0xE4A << 52 | 0x1234 << 16) >> 16
        word = upper << 16 | serial_crc16(upper.to_bytes(6, "big"))
        self.assertFalse(link.fc_word_check(word)[0])

    # Good means sync and CRC match, so reserved bits with a matching CRC pass
    def test_check_reserved_bits_with_good_crc(self):
        upper = (FC_SYNC << 52 | 0b101 << 48 | 0xCAFE0001 << 16) >> 16
        word = upper << 16 | serial_crc16(upper.to_bytes(6, "big"))
        good, xoff, far_lock = link.fc_word_check(word)
        self.assertEqual((good, xoff, bool(far_lock)), (True, 0xCAFE0001, False))

    def test_lane_bits(self):
        word = link.fc_word(0x9E3779B9, True)
        cycles = link.fc_lane_bits(word)
        self.assertEqual(len(cycles), 16)
        for j in range(16):
            expected = tuple(word >> (63 - 4 * j - n) & 1 for n in range(4))
            self.assertEqual(tuple(cycles[j]), expected, msg=f"cycle {j}")

    def test_sync_leads_on_lane_zero(self):
        cycles = link.fc_lane_bits(link.fc_word(0, False))
        # 0xE = 1110: lane 0 rise, lane 0 fall, lane 1 rise, lane 1 fall
        self.assertEqual(tuple(cycles[0]), (1, 1, 1, 0))


if __name__ == "__main__":
    unittest.main()
