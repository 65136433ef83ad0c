"""Window scan rule of the bring-up guide."""

import tempfile
import unittest
from pathlib import Path

from hsmodel import tap_scan


def window(lo, hi):
    return [lo <= tap <= hi for tap in range(tap_scan.TAPS)]


class Clean(unittest.TestCase):

    def test_every_frame_and_no_error(self):
        self.assertTrue(tap_scan.clean(45, [0, 0, 0, 0], 30_240, 672))

    def test_one_frame_either_side_of_each_end(self):
        self.assertTrue(tap_scan.clean(43, [0] * 4, 30_240, 672))
        self.assertTrue(tap_scan.clean(47, [0] * 4, 30_240, 672))
        self.assertFalse(tap_scan.clean(42, [0] * 4, 30_240, 672))

    def test_any_error_counter(self):
        for counter in range(4):
            errors = [0] * 4
            errors[counter] = 1
            self.assertFalse(tap_scan.clean(45, errors, 30_240, 672))


class Choice(unittest.TestCase):

    def test_run_inside_the_range_is_centred(self):
        # Port 4 with its RXC 1.5 ns late: 15 to 110, the bring-up guide's example
        self.assertEqual(tap_scan.choose(window(15, 110), 3, 48), (62, (15, 110), tap_scan.CENTRED))

    def test_run_cut_off_at_zero(self):
        # Port 4 on a board that matches the budget (V2): 2, not the middle 25
        self.assertEqual(tap_scan.choose(window(0, 50), 3, 48), (2, (0, 50), tap_scan.CUT_LOW))

    def test_cut_off_clamps_to_the_range(self):
        self.assertEqual(tap_scan.choose(window(0, 27), 39, 48)[0], 0)
        self.assertEqual(tap_scan.choose(window(100, 127), 78, 48)[0], 127)

    def test_run_cut_off_at_the_top(self):
        self.assertEqual(tap_scan.choose(window(80, 127), 78, 28), (108, (80, 127), tap_scan.CUT_HIGH))

    def test_no_edge_keeps_the_committed_tap(self):
        self.assertEqual(tap_scan.choose(window(0, 127), 50, 28), (50, (0, 127), tap_scan.NO_EDGE))
        self.assertEqual(tap_scan.choose([False] * 128, 50, 28), (50, None, tap_scan.NO_EDGE))

    def test_equal_runs_prefer_the_committed_tap_then_the_lower(self):
        flags = [a or b for a, b in zip(window(10, 20), window(60, 70))]
        self.assertEqual(tap_scan.widest(flags, 65), (60, 70))
        self.assertEqual(tap_scan.widest(flags, 40), (10, 20))

    def test_widest_run_wins_over_the_committed_one(self):
        flags = [a or b for a, b in zip(window(10, 20), window(60, 90))]
        self.assertEqual(tap_scan.widest(flags, 15), (60, 90))

    def test_scan_must_cover_every_tap(self):
        with self.assertRaises(ValueError):
            tap_scan.choose([True] * 64, 3, 48)


class ScanFile(unittest.TestCase):

    def test_file_read_and_decided(self):
        lines = ["P 0 50 28"]
        for tap in range(128):
            good = 45 if 54 <= tap <= 110 else 30
            fcs = 0 if 54 <= tap <= 110 else 3
            lines.append(f"T {tap} {good} {fcs} 0 0 0 30240 672")
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "scan0.txt"
            path.write_text("\n".join(lines) + "\n")
            header, flags = tap_scan.read_scan(path)
        self.assertEqual(header, (0, 50, 28))
        self.assertEqual(tap_scan.choose(flags, 50, 28)[:2], (82, (54, 110)))

    def test_taps_out_of_order_are_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "scan0.txt"
            path.write_text("P 0 50 28\nT 1 45 0 0 0 0 30240 672\n")
            with self.assertRaises(ValueError):
                tap_scan.read_scan(path)


if __name__ == "__main__":
    unittest.main()
