"""Cell header, sub-header and cell decoding."""

import unittest

from hsmodel import cell


def subheader_value(first, last, port, length):
    return (first << 15) | (last << 14) | (port << 11) | length


class Header(unittest.TestCase):

    def test_example_header(self):
        self.assertEqual(cell.encode_header(2, 1), bytes.fromhex("12000000"))

    def test_fields_and_round_trip(self):
        for dest in range(32):
            for cls in range(4):
                raw = cell.encode_header(dest, cls)
                value = int.from_bytes(raw, "big")
                self.assertEqual(len(raw), 4)
                self.assertEqual(value, (dest << 27) | (cls << 25))
                decoded = cell.decode_header(raw)
                self.assertEqual(decoded["dest"], dest)
                self.assertEqual(decoded["cls"], cls)
                self.assertEqual(decoded["type"], 0)
                self.assertEqual(decoded["reserved"], 0)
                self.assertEqual(decoded["seq"], 0)

    def test_decode_every_field(self):
        value = (31 << 27) | (3 << 25) | (2 << 23) | (0x55 << 16) | 0xBEEF
        decoded = cell.decode_header(value.to_bytes(4, "big"))
        self.assertEqual(
            (decoded["dest"], decoded["cls"], decoded["type"], decoded["reserved"], decoded["seq"]),
            (31, 3, 2, 0x55, 0xBEEF))


class Subheader(unittest.TestCase):

    # sub-headers of the worked example
    EXAMPLE = [
        ((True, False, 5, 58), 0xA83A),
        ((False, True, 5, 42), 0x682A),
        ((True, False, 0, 14), 0x800E),
        ((False, True, 0, 50), 0x4032),
        ((True, False, 3, 6), 0x9806),
        ((False, True, 3, 58), 0x583A),
        ((True, False, 1, 58), 0x883A),
        ((False, True, 1, 7), 0x4807),
    ]

    def test_example_values(self):
        for fields, value in self.EXAMPLE:
            with self.subTest(fields=fields):
                self.assertEqual(cell.encode_subheader(*fields), value.to_bytes(2, "big"))

    def test_every_field_combination(self):
        for first in (False, True):
            for last in (False, True):
                for port in range(8):
                    for length in range(1, 59):
                        raw = cell.encode_subheader(first, last, port, length)
                        self.assertEqual(int.from_bytes(raw, "big"),
                                         subheader_value(first, last, port, length))
                        decoded = cell.decode_subheader(raw)
                        self.assertEqual(bool(decoded["first"]), first)
                        self.assertEqual(bool(decoded["last"]), last)
                        self.assertEqual(decoded["port"], port)
                        self.assertEqual(decoded["length"], length)


def build_cell(dest, cls, segments, tail=b""):
    body = cell.encode_header(dest, cls)
    for first, last, port, data in segments:
        body += subheader_value(first, last, port, len(data)).to_bytes(2, "big") + data
    body += tail
    return body + bytes(64 - len(body))


class Unpack(unittest.TestCase):

    def check(self, raw, segments):
        self.assertEqual(len(raw), 64)
        result = cell.unpack_cell(raw)
        self.assertEqual([(bool(s.first), bool(s.last), s.port, bytes(s.data)) for s in result],
                         [(f, l, p, d) for f, l, p, d in segments])

    def test_one_full_segment(self):
        segments = [(True, False, 2, bytes(range(1, 59)))]
        self.check(build_cell(3, 0, segments), segments)

    def test_middle_segment(self):
        segments = [(False, False, 7, bytes([0xAA]) * 58)]
        self.check(build_cell(0, 3, segments), segments)

    def test_whole_frame_then_pad_subheader(self):
        segments = [(True, True, 4, bytes(range(10)))]
        self.check(build_cell(1, 2, segments), segments)

    def test_several_segments(self):
        segments = [(False, True, 1, bytes([1]) * 20), (True, True, 2, bytes([2]) * 10),
                    (True, False, 3, bytes([3]) * 24)]
        self.check(build_cell(5, 1, segments), segments)

    def test_one_bare_pad_byte(self):
        segments = [(False, True, 6, bytes([9]) * 57)]
        self.check(build_cell(4, 0, segments), segments)

    def test_two_bare_pad_bytes(self):
        segments = [(False, True, 0, bytes([8]) * 56)]
        self.check(build_cell(4, 0, segments), segments)

    def test_three_free_bytes(self):
        segments = [(True, True, 5, bytes([7]) * 55)]
        self.check(build_cell(6, 3, segments), segments)

    def test_reserved_header_bits_ignored(self):
        segments = [(True, True, 5, bytes([7]) * 30)]
        raw = bytearray(build_cell(6, 3, segments))
        raw[1] |= 0x7F
        self.check(bytes(raw), segments)


class Malformed(unittest.TestCase):

    def good(self):
        return bytearray(build_cell(2, 1, [(True, True, 3, bytes([0x5A]) * 20)]))

    def rejected(self, raw):
        with self.assertRaises(ValueError):
            cell.unpack_cell(bytes(raw))

    def test_good_cell_accepted(self):
        cell.unpack_cell(bytes(self.good()))

    def test_wrong_size(self):
        self.rejected(self.good()[:63])
        self.rejected(self.good() + b"\x00")

    def test_reserved_type(self):
        raw = self.good()
        raw[0] |= 0x01
        self.rejected(raw)

    def test_segment_too_long(self):
        raw = bytearray(build_cell(2, 1, []))
        raw[4:6] = subheader_value(True, True, 0, 59).to_bytes(2, "big")
        self.rejected(raw)

    def test_segment_past_end(self):
        raw = bytearray(build_cell(2, 1, [(True, False, 0, bytes([1]) * 40)]))
        raw[46:48] = subheader_value(True, True, 1, 20).to_bytes(2, "big")
        self.rejected(raw)

    def test_subheader_reserved_bits(self):
        raw = self.good()
        raw[4] |= 0x04
        self.rejected(raw)

    def test_empty_segment_with_flags(self):
        raw = self.good()
        raw[26:28] = subheader_value(True, False, 2, 0).to_bytes(2, "big")
        self.rejected(raw)

    def test_nonzero_after_pad(self):
        raw = self.good()
        raw[40] = 0x01
        self.rejected(raw)

    def test_nonzero_bare_pad(self):
        raw = bytearray(build_cell(4, 0, [(True, True, 6, bytes([9]) * 57)]))
        raw[63] = 0xFF
        self.rejected(raw)


if __name__ == "__main__":
    unittest.main()
