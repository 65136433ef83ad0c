"""Cell header, sub-header, unpacking and reassembly of the model."""

import random
import unittest

from hsmodel import cell

from test_model_common import CELL_BYTES, header_bytes, random_bytes, subheader_word


def segment_bytes(first, last, port, data):
    return subheader_word(first, last, port, len(data)).to_bytes(2, "big") + data


def make_cell(ctx, *segments):
    body = header_bytes(ctx) + b"".join(segment_bytes(*segment) for segment in segments)
    assert len(body) <= CELL_BYTES
    return body.ljust(CELL_BYTES, b"\0")


def as_tuples(segments):
    return [(bool(s.first), bool(s.last), s.port, bytes(s.data)) for s in segments]


class Header(unittest.TestCase):

    def test_encode_every_context(self):
        for dest in range(32):
            for cls in range(4):
                word = dest << 27 | cls << 25
                self.assertEqual(cell.encode_header(dest, cls), word.to_bytes(4, "big"),
                                 msg=f"dest {dest} class {cls}")

    def test_context_nine(self):
        self.assertEqual(cell.encode_header(2, 1), bytes.fromhex("12000000"))
        fields = cell.decode_header(bytes.fromhex("12000000"))
        self.assertEqual((fields["dest"], fields["cls"], fields["type"]), (2, 1, 0))

    def test_decode_bit_by_bit(self):
        for bit in range(32):
            expected = {"dest": 0, "cls": 0, "type": 0, "reserved": 0, "seq": 0}
            if bit >= 27:
                expected["dest"] = 1 << (bit - 27)
            elif bit >= 25:
                expected["cls"] = 1 << (bit - 25)
            elif bit >= 23:
                expected["type"] = 1 << (bit - 23)
            elif bit >= 16:
                expected["reserved"] = 1 << (bit - 16)
            else:
                expected["seq"] = 1 << bit
            fields = cell.decode_header((1 << bit).to_bytes(4, "big"))
            self.assertEqual({key: fields[key] for key in expected}, expected, msg=f"bit {bit}")


class Subheader(unittest.TestCase):

    def test_encode_fields(self):
        self.assertEqual(cell.encode_subheader(False, False, 0, 1), bytes.fromhex("0001"))
        self.assertEqual(cell.encode_subheader(True, False, 0, 1), bytes.fromhex("8001"))
        self.assertEqual(cell.encode_subheader(False, True, 0, 1), bytes.fromhex("4001"))
        for port in range(8):
            self.assertEqual(cell.encode_subheader(False, False, port, 1),
                             (port << 11 | 1).to_bytes(2, "big"), msg=f"port {port}")
        for length in range(1, 59):
            self.assertEqual(cell.encode_subheader(False, False, 0, length),
                             length.to_bytes(2, "big"), msg=f"length {length}")

    def test_pad_is_zero(self):
        self.assertEqual(cell.encode_subheader(False, False, 0, 0), bytes(2))

    # Sub-headers of cells A to F in the worked example
    def test_example_values(self):
        examples = [
            (0xA83A, True, False, 5, 58), (0x682A, False, True, 5, 42),
            (0x800E, True, False, 0, 14), (0x4032, False, True, 0, 50),
            (0x9806, True, False, 3, 6), (0x583A, False, True, 3, 58),
            (0x883A, True, False, 1, 58), (0x4807, False, True, 1, 7),
        ]
        for word, first, last, port, length in examples:
            with self.subTest(word=hex(word)):
                self.assertEqual(cell.encode_subheader(first, last, port, length), word.to_bytes(2, "big"))
                fields = cell.decode_subheader(word.to_bytes(2, "big"))
                self.assertEqual((bool(fields["first"]), bool(fields["last"]), fields["port"],
                                  fields["length"], fields["reserved"]), (first, last, port, length, 0))

    def test_decode_bit_by_bit(self):
        for bit in range(16):
            expected = {"first": 0, "last": 0, "port": 0, "reserved": 0, "length": 0}
            if bit == 15:
                expected["first"] = 1
            elif bit == 14:
                expected["last"] = 1
            elif bit >= 11:
                expected["port"] = 1 << (bit - 11)
            elif bit >= 6:
                expected["reserved"] = 1 << (bit - 6)
            else:
                expected["length"] = 1 << bit
            fields = cell.decode_subheader((1 << bit).to_bytes(2, "big"))
            self.assertEqual({key: int(fields[key]) for key in expected}, expected, msg=f"bit {bit}")


class UnpackGood(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(21)

    def data(self, count):
        return random_bytes(self.generator, count)

    def check(self, cell_bytes, expected):
        self.assertEqual(as_tuples(cell.unpack_cell(cell_bytes)), expected)

    def test_whole_frame_then_pad(self):
        frame = self.data(20)
        self.check(make_cell(9, (1, 1, 2, frame)), [(True, True, 2, frame)])

    def test_start_of_long_frame(self):
        part = self.data(58)
        self.check(make_cell(9, (1, 0, 4, part)), [(True, False, 4, part)])

    def test_middle_of_long_frame(self):
        part = self.data(58)
        self.check(make_cell(9, (0, 0, 4, part)), [(False, False, 4, part)])

    def test_tail_whole_and_start(self):
        tail, whole, start = self.data(10), self.data(20), self.data(24)
        cell_bytes = make_cell(127, (0, 1, 6, tail), (1, 1, 7, whole), (1, 0, 3, start))
        self.check(cell_bytes, [(False, True, 6, tail), (True, True, 7, whole), (True, False, 3, start)])

    def test_tail_with_two_free_bytes(self):
        tail = self.data(56)
        self.check(make_cell(0, (0, 1, 1, tail)), [(False, True, 1, tail)])

    def test_tail_with_one_free_byte(self):
        tail = self.data(57)
        self.check(make_cell(0, (0, 1, 1, tail)), [(False, True, 1, tail)])

    def test_pad_subheader_in_last_three_bytes(self):
        tail = self.data(55)
        cell_bytes = make_cell(0, (0, 1, 1, tail))
        self.assertEqual(cell_bytes[61:], bytes(3))
        self.check(cell_bytes, [(False, True, 1, tail)])

    def test_no_segments(self):
        self.check(make_cell(5), [])

    # Header bits 22:16 are ignored by the receiver
    def test_header_reserved_bits_ignored(self):
        frame = self.data(30)
        for bit in range(16, 23):
            cell_bytes = bytearray(make_cell(9, (1, 1, 0, frame)))
            cell_bytes[1] |= 1 << (bit - 16)
            with self.subTest(bit=bit):
                self.check(bytes(cell_bytes), [(True, True, 0, frame)])


class UnpackMalformed(unittest.TestCase):

    def setUp(self):
        generator = random.Random(22)
        self.frame = random_bytes(generator, 20)
        self.good = make_cell(9, (1, 1, 2, self.frame))

    def reject(self, cell_bytes):
        with self.assertRaises(ValueError):
            cell.unpack_cell(bytes(cell_bytes))

    def test_good_reference_accepted(self):
        self.assertEqual(len(cell.unpack_cell(self.good)), 1)

    def test_length_beyond_cell(self):
        first = bytearray(header_bytes(9) + (0xC000 | 59).to_bytes(2, "big") + bytes(58))
        first[6:] = bytes(range(1, 59))
        self.reject(first)

        later = bytearray(make_cell(9, (0, 1, 0, bytes(range(1, 45)))))
        later[50:52] = (0xC000 | 13).to_bytes(2, "big")
        later[52:64] = bytes(range(1, 13))
        self.reject(later)

    def test_nonzero_after_pad_subheader(self):
        for position in (28, 40, 63):
            damaged = bytearray(self.good)
            damaged[position] = 0x01
            with self.subTest(position=position):
                self.reject(damaged)

    def test_nonzero_in_short_tail(self):
        for length in (56, 57):
            damaged = bytearray(make_cell(0, (0, 1, 1, bytes(range(1, length + 1)))))
            damaged[63] = 0x80
            with self.subTest(free=58 - length):
                self.reject(damaged)

    def test_subheader_reserved_bits(self):
        for bit in range(6, 11):
            damaged = bytearray(self.good)
            damaged[4:6] = (int.from_bytes(damaged[4:6], "big") | 1 << bit).to_bytes(2, "big")
            with self.subTest(bit=bit):
                self.reject(damaged)

    def test_type_not_zero(self):
        for cell_type in (1, 2, 3):
            damaged = bytearray(self.good)
            damaged[0:4] = (int.from_bytes(damaged[0:4], "big") | cell_type << 23).to_bytes(4, "big")
            with self.subTest(type=cell_type):
                self.reject(damaged)

    # A zero length is padding only when the whole sub-header is zero
    def test_zero_length_with_other_fields(self):
        for word in (0x8000, 0x4000, 0xC000, 0x0800, 0x0040):
            damaged = bytearray(self.good)
            damaged[26:28] = word.to_bytes(2, "big")
            with self.subTest(word=hex(word)):
                self.reject(damaged)

    def test_zero_length_then_nonzero_bytes(self):
        empty = bytearray(make_cell(9))
        empty[10] = 0x5A
        self.reject(empty)

    def test_wrong_size(self):
        self.reject(self.good[:63])
        self.reject(self.good + b"\0")


class Reassembly(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(23)

    def test_whole_frame_in_one_cell(self):
        frame = random_bytes(self.generator, 40)
        reassembler = cell.Reassembler()
        done = reassembler.push(12, make_cell(12, (1, 1, 6, frame)))
        self.assertEqual([(port, bytes(data)) for port, data in done], [(6, frame)])
        self.assertEqual(reassembler.pending(), {})

    def test_frame_over_three_cells(self):
        frame = random_bytes(self.generator, 150)
        cells = [make_cell(3, (1, 0, 2, frame[:58])),
                 make_cell(3, (0, 0, 2, frame[58:116])),
                 make_cell(3, (0, 1, 2, frame[116:]))]
        reassembler = cell.Reassembler()
        self.assertEqual(reassembler.push(3, cells[0]), [])
        port, data = reassembler.pending()[3]
        self.assertEqual((port, bytes(data)), (2, frame[:58]))
        self.assertEqual(reassembler.push(3, cells[1]), [])
        port, data = reassembler.pending()[3]
        self.assertEqual((port, bytes(data)), (2, frame[:116]))
        done = reassembler.push(3, cells[2])
        self.assertEqual([(port, bytes(data)) for port, data in done], [(2, frame)])
        self.assertEqual(reassembler.pending(), {})

    def test_contexts_are_independent(self):
        first, second = random_bytes(self.generator, 80), random_bytes(self.generator, 70)
        reassembler = cell.Reassembler()
        reassembler.push(1, make_cell(1, (1, 0, 0, first[:58])))
        reassembler.push(2, make_cell(2, (1, 0, 7, second[:58])))
        done_second = reassembler.push(2, make_cell(2, (0, 1, 7, second[58:])))
        done_first = reassembler.push(1, make_cell(1, (0, 1, 0, first[58:])))
        self.assertEqual([(port, bytes(data)) for port, data in done_second], [(7, second)])
        self.assertEqual([(port, bytes(data)) for port, data in done_first], [(0, first)])


if __name__ == "__main__":
    unittest.main()
