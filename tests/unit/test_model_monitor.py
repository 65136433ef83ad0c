"""Residual, late test and pin-to-pin bound of the latency monitor."""

import unittest

from hsmodel import monitor


class Residual(unittest.TestCase):

    def test_deadline_less_take_tick(self):
        self.assertEqual(monitor.residual(1165, 1000), 165)
        self.assertEqual(monitor.residual(1000, 1010), -10)

    def test_wraps_as_signed_16_bits(self):
        self.assertEqual(monitor.residual(0x0005, 0xFFF0), 21)
        self.assertEqual(monitor.residual(0xFFF0, 0x0005), -21)

    def test_late_below_six(self):
        self.assertFalse(monitor.late(6))
        self.assertTrue(monitor.late(5))
        self.assertTrue(monitor.late(-300))


class Register(unittest.TestCase):

    def test_reset_value_means_none_judged(self):
        self.assertIsNone(monitor.decode_min_residual(0x7FFF))
        self.assertIsNone(monitor.worst_ns(165, 0x7FFF))

    def test_twos_complement(self):
        self.assertEqual(monitor.decode_min_residual(0x0015), 21)
        self.assertEqual(monitor.decode_min_residual(0xFFF6), -10)
        self.assertEqual(monitor.decode_min_residual(0x8000), -32768)

    def test_upper_half_must_be_zero(self):
        with self.assertRaises(ValueError):
            monitor.decode_min_residual(0x0001FFF6)


class Bound(unittest.TestCase):

    # The worked examples of the latency monitor section, to the 10 ns they print

    def test_example_21(self):
        self.assertAlmostEqual(monitor.worst_ns(165, 0x0015), 13_630, delta=10)

    def test_example_threshold(self):
        self.assertAlmostEqual(monitor.bound_ns(165, 6), 14_970, delta=10)

    def test_example_negative(self):
        self.assertAlmostEqual(monitor.worst_ns(165, 0xFFF6), 16_390, delta=10)

    def test_fixed_offsets(self):
        # One tick for the resolution, 0.444 us after the take and 0.30 us before the stamp
        self.assertAlmostEqual(monitor.bound_ns(165, 165), 88.889 + 744, places=2)

    def test_six_is_the_least_residual_inside_the_contract(self):
        self.assertLess(monitor.bound_ns(165, monitor.LATE_BELOW), monitor.CONTRACT_NS)
        self.assertGreater(monitor.bound_ns(165, monitor.LATE_BELOW - 1), monitor.CONTRACT_NS)

    def test_budget_change_shifts_by_its_size(self):
        step = monitor.bound_ns(165, 20) - monitor.bound_ns(120, 20)
        self.assertAlmostEqual(step, 45 * monitor.TICK_NS)

    def test_clear_after_budget_write(self):
        # A cell stamped before the write and taken more than 225 ticks after
        # it is late whatever the budget, up to 230 ticks
        write = 40_000
        for budget in (1, 165, 230):
            stamp = write - 1
            self.assertTrue(monitor.late(monitor.residual(stamp + budget, write + 226)))

if __name__ == "__main__":
    unittest.main()
