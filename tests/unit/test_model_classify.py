"""Receive checks, VLAN and priority mapping and reservations of the model."""

import unittest

from hsmodel import ethernet
from hsmodel.classify import Classifier

from test_model_common import build_frame, serial_fcs32

# PCP_CLASS after reset (0x05AF), class of PCP 0 first
RESET_PCP_CLASS = [3, 3, 2, 2, 1, 1, 0, 0]

VLAN_MAP = {100: 7, 200: 31, 300: None, 5: 0}
PORT_VID = [100, 200, 300, 400, 5, 100, 100, 100]


def status_of(frame):
    return ethernet.check_frame(frame)[0]


class ReceiveChecks(unittest.TestCase):

    def test_length_limits(self):
        cases = [
            (63, None, "runt"), (64, None, "good"), (1518, None, "good"), (1519, None, "oversize"),
            (63, 10, "runt"), (64, 10, "good"), (1518, 10, "good"), (1519, 10, "good"),
            (1522, 10, "good"), (1523, 10, "oversize"), (18, None, "runt"), (2000, None, "oversize"),
        ]
        for length, vid, status in cases:
            with self.subTest(length=length, tagged=vid is not None):
                self.assertEqual(status_of(build_frame(length, vid=vid, seed=length)), status)

    # Only TPID 0x8100 marks a tag, so an 0x88A8 frame keeps the untagged limit
    def test_other_tpid_is_untagged(self):
        frame = build_frame(1519, vid=10, tpid=0x88A8)
        self.assertEqual(ethernet.check_frame(frame)[:2], ("oversize", False))
        self.assertEqual(ethernet.check_frame(build_frame(200, vid=10, tpid=0x88A8))[:4],
                         ("good", False, 0, 0))

    def test_bad_fcs(self):
        frame = build_frame(200, seed=1)
        for position in (0, 13, 100, 195, 196, 199):
            damaged = bytearray(frame)
            damaged[position] ^= 0x04
            with self.subTest(position=position):
                self.assertEqual(status_of(bytes(damaged)), "fcs")

    def test_fcs_byte_order(self):
        frame = build_frame(128, seed=2)
        self.assertEqual(status_of(frame), "good")
        swapped = frame[:-4] + frame[-4:][::-1]
        self.assertEqual(status_of(swapped), "fcs")

    def test_error_ranking(self):
        self.assertEqual(status_of(build_frame(40, good_fcs=False)), "runt")
        self.assertEqual(status_of(build_frame(1530, good_fcs=False)), "oversize")
        self.assertEqual(status_of(build_frame(1530, vid=3, good_fcs=False)), "oversize")

    def test_tag_fields(self):
        self.assertEqual(ethernet.check_frame(build_frame(100, vid=0xABC, pcp=5)), ("good", True, 0xABC, 5))
        self.assertEqual(ethernet.check_frame(build_frame(100, vid=0x0A5, pcp=7, dei=1)),
                         ("good", True, 0x0A5, 7))
        self.assertEqual(ethernet.check_frame(build_frame(100)), ("good", False, 0, 0))

    def test_make_frame(self):
        for total_len, vid, pcp in ((64, None, 0), (1518, None, 0), (1522, 77, 6), (65, 4095, 1)):
            frame = ethernet.make_frame(bytes(6), bytes.fromhex("020000000001"), 46,
                                        vid=vid, pcp=pcp, seed=3, total_len=total_len)
            with self.subTest(total_len=total_len, vid=vid):
                self.assertEqual(len(frame), total_len)
                self.assertEqual(frame[-4:], serial_fcs32(frame[:-4]).to_bytes(4, "little"))
                if vid is not None:
                    self.assertEqual(frame[12:14], b"\x81\x00")
                    self.assertEqual(int.from_bytes(frame[14:16], "big"), pcp << 13 | vid)
                self.assertEqual(ethernet.check_frame(frame), ("good", vid is not None, vid or 0, pcp))


class Classification(unittest.TestCase):

    def setUp(self):
        self.classifier = Classifier(dict(VLAN_MAP), list(PORT_VID), list(RESET_PCP_CLASS))

    def test_untagged_uses_port_vid(self):
        self.assertEqual(self.classifier.classify(0, build_frame(100)), ("good", 7 * 4 + 3))
        self.assertEqual(self.classifier.classify(1, build_frame(100)), ("good", 31 * 4 + 3))
        self.assertEqual(self.classifier.classify(4, build_frame(100)), ("good", 0 * 4 + 3))

    def test_tagged_ignores_port_vid(self):
        for port in range(8):
            with self.subTest(port=port):
                self.assertEqual(self.classifier.classify(port, build_frame(100, vid=200, pcp=7)),
                                 ("good", 31 * 4 + 0))

    # A priority tag (VID 0) names no VLAN, so the frame takes its port's VLAN
    # and the class of its PCP, even while map entry 0 is valid
    def test_priority_tag_uses_port_vid(self):
        classifier = Classifier({0: 31, 105: 5, 100: 7}, [105, 100, 300, 105, 105, 105, 105, 105],
                                list(RESET_PCP_CLASS))
        self.assertEqual(classifier.classify(0, build_frame(100, vid=0, pcp=5)),
                         ("good", 5 * 4 + RESET_PCP_CLASS[5]))
        self.assertEqual(classifier.classify(1, build_frame(100, vid=0, pcp=7)),
                         ("good", 7 * 4 + RESET_PCP_CLASS[7]))
        self.assertEqual(classifier.classify(2, build_frame(100, vid=0, pcp=5)), ("unmapped", None))
        self.assertEqual(classifier.classify(2, build_frame(100, vid=100, pcp=5)),
                         ("good", 7 * 4 + RESET_PCP_CLASS[5]))

    def test_unmapped(self):
        self.assertEqual(self.classifier.classify(2, build_frame(100)), ("unmapped", None))
        self.assertEqual(self.classifier.classify(3, build_frame(100)), ("unmapped", None))
        self.assertEqual(self.classifier.classify(0, build_frame(100, vid=300)), ("unmapped", None))
        self.assertEqual(self.classifier.classify(0, build_frame(100, vid=4000)), ("unmapped", None))

    def test_bad_frames_not_mapped(self):
        cases = [
            (build_frame(63), "runt"), (build_frame(1519), "oversize"),
            (build_frame(1523, vid=100), "oversize"), (build_frame(300, good_fcs=False), "fcs"),
        ]
        for frame, status in cases:
            with self.subTest(status=status, length=len(frame)):
                self.assertEqual(self.classifier.classify(0, frame), (status, None))

    # Only good frames are looked up, so a bad frame on an unmapped VLAN
    # counts as its error
    def test_bad_frame_on_unmapped_vlan(self):
        self.assertEqual(self.classifier.classify(2, build_frame(300, good_fcs=False)), ("fcs", None))
        self.assertEqual(self.classifier.classify(2, build_frame(30)), ("runt", None))

    def test_limits_through_classifier(self):
        self.assertEqual(self.classifier.classify(0, build_frame(1518))[0], "good")
        self.assertEqual(self.classifier.classify(0, build_frame(1522, vid=100))[0], "good")
        self.assertEqual(self.classifier.classify(0, build_frame(64, vid=100))[0], "good")

    def test_reset_pcp_table(self):
        for pcp in range(8):
            with self.subTest(pcp=pcp):
                self.assertEqual(self.classifier.classify(0, build_frame(100, vid=100, pcp=pcp)),
                                 ("good", 7 * 4 + RESET_PCP_CLASS[pcp]))

    def test_other_pcp_table(self):
        table = [0, 1, 2, 3, 3, 2, 1, 0]
        classifier = Classifier(dict(VLAN_MAP), list(PORT_VID), table)
        for pcp in range(8):
            with self.subTest(pcp=pcp):
                self.assertEqual(classifier.classify(5, build_frame(100, vid=200, pcp=pcp)),
                                 ("good", 31 * 4 + table[pcp]))
        self.assertEqual(classifier.classify(5, build_frame(100)), ("good", 7 * 4 + table[0]))


class Reservation(unittest.TestCase):

    def test_every_length(self):
        for length in range(1, 1523):
            self.assertEqual(Classifier.reservation(length), -(-length // 58) + 1, msg=f"length {length}")

    def test_boundaries(self):
        self.assertEqual([Classifier.reservation(n) for n in (1, 58, 59, 116, 117, 1518, 1522)],
                         [2, 2, 3, 3, 4, 28, 28])


if __name__ == "__main__":
    unittest.main()
