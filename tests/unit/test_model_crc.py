"""CRC-32 FCS, slot CRC-24 and flow-control CRC-16 of the model."""

import random
import unittest

from hsmodel import crc

from test_model_common import (CHECK_CRC16, CHECK_CRC24, CHECK_FCS32, CHECK_INPUT,
                               random_bytes, serial_crc16, serial_crc24, serial_fcs32)


def random_inputs(seed, count):
    generator = random.Random(seed)
    lengths = [0, 1, 2, 3, 6, 64, 1522] + [generator.randrange(1, 200) for _ in range(count)]
    return [random_bytes(generator, length) for length in lengths]


class CheckValues(unittest.TestCase):

    def test_fcs32_check_value(self):
        self.assertEqual(crc.fcs32(CHECK_INPUT), CHECK_FCS32)

    def test_crc24_check_value(self):
        self.assertEqual(crc.crc24(CHECK_INPUT), CHECK_CRC24)

    def test_crc16_check_value(self):
        self.assertEqual(crc.crc16(CHECK_INPUT), CHECK_CRC16)

    # The bit-serial references must hit the same values, or the random
    # comparisons below prove nothing
    def test_serial_references(self):
        self.assertEqual(serial_fcs32(CHECK_INPUT), CHECK_FCS32)
        self.assertEqual(serial_crc24(CHECK_INPUT), CHECK_CRC24)
        self.assertEqual(serial_crc16(CHECK_INPUT), CHECK_CRC16)

    def test_empty_input(self):
        self.assertEqual(crc.fcs32(b""), 0)
        self.assertEqual(crc.crc24(b""), 0xB704CE)
        self.assertEqual(crc.crc16(b""), 0xFFFF)


class RandomData(unittest.TestCase):

    def test_fcs32(self):
        for data in random_inputs(11, 150):
            with self.subTest(length=len(data)):
                self.assertEqual(crc.fcs32(data), serial_fcs32(data))

    def test_crc24(self):
        for data in random_inputs(12, 150):
            with self.subTest(length=len(data)):
                self.assertEqual(crc.crc24(data), serial_crc24(data))

    def test_crc16(self):
        for data in random_inputs(13, 150):
            with self.subTest(length=len(data)):
                self.assertEqual(crc.crc16(data), serial_crc16(data))

    # Appending the FCS little-endian, as it goes on the wire, leaves the
    # standard CRC-32 residue
    def test_fcs32_residue(self):
        for data in random_inputs(14, 40):
            with self.subTest(length=len(data)):
                frame = data + crc.fcs32(data).to_bytes(4, "little")
                self.assertEqual(crc.fcs32(frame), 0x2144DF1C)

    def test_slot_crc_single_bit_errors(self):
        slot = random_bytes(random.Random(15), 64)
        good = crc.crc24(slot)
        for bit in range(512):
            damaged = bytearray(slot)
            damaged[bit // 8] ^= 0x80 >> (bit % 8)
            self.assertNotEqual(crc.crc24(bytes(damaged)), good, msg=f"bit {bit}")


if __name__ == "__main__":
    unittest.main()
