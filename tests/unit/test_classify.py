"""Frame checks, classification and admission reservation."""

import unittest

from hsmodel.classify import Classifier
from hsmodel.ethernet import check_frame, make_frame
from test_crc import fcs_reference

DST = bytes.fromhex("020000000001")
SRC = bytes.fromhex("020000000002")


class Frames(unittest.TestCase):

    def test_fcs_little_endian(self):
        frame = make_frame(DST, SRC, 46, seed=1)
        self.assertEqual(len(frame), 64)
        self.assertEqual(frame[:6], DST)
        self.assertEqual(frame[6:12], SRC)
        self.assertEqual(frame[-4:], fcs_reference(frame[:-4]).to_bytes(4, "little"))

    def test_tag(self):
        frame = make_frame(DST, SRC, 100, vid=0x123, pcp=5, seed=2)
        self.assertEqual(frame[12:14], b"\x81\x00")
        self.assertEqual(int.from_bytes(frame[14:16], "big"), (5 << 13) | 0x123)
        self.assertEqual(check_frame(frame), ("good", True, 0x123, 5))

    def test_total_length(self):
        for length in (60, 64, 1518, 1519, 1522, 1523):
            self.assertEqual(len(make_frame(DST, SRC, 46, total_len=length)), length)

    def test_status(self):
        cases = [
            (make_frame(DST, SRC, 46), "good"),
            (make_frame(DST, SRC, 0, total_len=63), "runt"),
            (make_frame(DST, SRC, 0, total_len=1518), "good"),
            (make_frame(DST, SRC, 0, total_len=1519), "oversize"),
            (make_frame(DST, SRC, 0, vid=7, total_len=1522), "good"),
            (make_frame(DST, SRC, 0, vid=7, total_len=1523), "oversize"),
        ]
        for frame, status in cases:
            with self.subTest(length=len(frame), status=status):
                self.assertEqual(check_frame(frame)[0], status)

    def test_bad_fcs(self):
        frame = bytearray(make_frame(DST, SRC, 80, seed=3))
        frame[30] ^= 0x10
        self.assertEqual(check_frame(bytes(frame))[0], "fcs")


class Classification(unittest.TestCase):

    def setUp(self):
        vlan_map = {100: 2, 200: 31, 300: None}
        port_vid = [100, 200, 300, 400, 100, 100, 100, 100]
        pcp_class = [3, 3, 2, 2, 1, 1, 0, 0]
        self.classifier = Classifier(vlan_map, port_vid, pcp_class)

    def test_tagged(self):
        frame = make_frame(DST, SRC, 100, vid=200, pcp=6)
        self.assertEqual(self.classifier.classify(3, frame), ("good", 31 * 4 + 0))

    # untagged frames take the port VLAN and priority 0
    def test_untagged(self):
        frame = make_frame(DST, SRC, 100)
        self.assertEqual(self.classifier.classify(0, frame), ("good", 2 * 4 + 3))
        self.assertEqual(self.classifier.classify(1, frame), ("good", 31 * 4 + 3))

    def test_unmapped(self):
        self.assertEqual(self.classifier.classify(2, make_frame(DST, SRC, 100))[0], "unmapped")
        self.assertEqual(self.classifier.classify(3, make_frame(DST, SRC, 100))[0], "unmapped")
        self.assertEqual(self.classifier.classify(0, make_frame(DST, SRC, 100, vid=999))[0], "unmapped")

    def test_errors_have_no_context(self):
        bad = bytearray(make_frame(DST, SRC, 100, vid=100))
        bad[20] ^= 1
        cases = [
            (make_frame(DST, SRC, 0, vid=100, total_len=60), "runt"),
            (make_frame(DST, SRC, 0, vid=100, total_len=1523), "oversize"),
            (make_frame(DST, SRC, 0, total_len=1519), "oversize"),
            (bytes(bad), "fcs"),
        ]
        for frame, status in cases:
            with self.subTest(status=status, length=len(frame)):
                self.assertEqual(self.classifier.classify(0, frame), (status, None))

    def test_reservation(self):
        for length, cells in [(1, 2), (58, 2), (59, 3), (64, 3), (116, 3), (117, 4),
                              (1518, 28), (1522, 28), (1566, 28), (1567, 29)]:
            with self.subTest(length=length):
                self.assertEqual(self.classifier.reservation(length), cells)
                self.assertEqual(self.classifier.reservation(length), -(-length // 58) + 1)


if __name__ == "__main__":
    unittest.main()
