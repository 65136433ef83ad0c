"""CRC definitions of the cell, link and flow-control formats."""

import unittest

from hsmodel import crc

CHECK_INPUT = b"123456789"


def reflect(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def crc_bitwise(data, width, poly, init, reflected=False, xorout=0):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    register = init
    for byte in data:
        if reflected:
            byte = reflect(byte, 8)
        for bit in range(7, -1, -1):
            feedback = bool(register & top) ^ bool((byte >> bit) & 1)
            register = (register << 1) & mask
            if feedback:
                register ^= poly
    if reflected:
        register = reflect(register, width)
    return register ^ xorout


def fcs_reference(data):
    return crc_bitwise(data, 32, 0x04C11DB7, 0xFFFFFFFF, reflected=True, xorout=0xFFFFFFFF)


def crc24_reference(data):
    return crc_bitwise(data, 24, 0x864CFB, 0xB704CE)


def crc16_reference(data):
    return crc_bitwise(data, 16, 0x1021, 0xFFFF)


class CheckValues(unittest.TestCase):

    # published check values of these CRC definitions
    def test_reference_matches_published(self):
        self.assertEqual(fcs_reference(CHECK_INPUT), 0xCBF43926)
        self.assertEqual(crc24_reference(CHECK_INPUT), 0x21CF02)
        self.assertEqual(crc16_reference(CHECK_INPUT), 0x29B1)

    def test_fcs32_check(self):
        self.assertEqual(crc.fcs32(CHECK_INPUT), 0xCBF43926)

    def test_crc24_check(self):
        self.assertEqual(crc.crc24(CHECK_INPUT), 0x21CF02)

    def test_crc16_check(self):
        self.assertEqual(crc.crc16(CHECK_INPUT), 0x29B1)

    def test_empty_input(self):
        self.assertEqual(crc.fcs32(b""), fcs_reference(b""))
        self.assertEqual(crc.crc24(b""), 0xB704CE)
        self.assertEqual(crc.crc16(b""), 0xFFFF)


class RandomInputs(unittest.TestCase):

    def test_against_bitwise_reference(self):
        import random
        rng = random.Random(11)
        for length in list(range(0, 20)) + [63, 64, 65, 1518]:
            data = bytes(rng.randrange(256) for _ in range(length))
            with self.subTest(length=length):
                self.assertEqual(crc.fcs32(data), fcs_reference(data))
                self.assertEqual(crc.crc24(data), crc24_reference(data))
                self.assertEqual(crc.crc16(data), crc16_reference(data))


if __name__ == "__main__":
    unittest.main()
