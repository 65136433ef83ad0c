"""Sequence stamp, restart detection and the hold's eligibility rule."""

import unittest

from hsmodel import hold, seq

ALL = 0xFFFFFFFF


def numbers(lows):
    return [(bool(low & seq.RESTART), low & 0xFFFF) for low in lows]


class Stamping(unittest.TestCase):

    def test_disabled_destination_sends_zero(self):
        stamper = seq.Stamper()
        self.assertEqual([stamper.take(3) for _ in range(5)], [0] * 5)
        self.assertEqual(stamper.count[3], 0)
        self.assertTrue(stamper.restart[3])

    def test_numbers_rise_per_destination(self):
        stamper = seq.Stamper()
        stamper.set_enable(ALL)
        lows = [stamper.take(dest) for dest in (0, 0, 5, 0, 5, 31)]
        self.assertEqual(numbers(lows), [(True, 0), (True, 1), (True, 0), (True, 2), (True, 1),
                                         (True, 0)])

    def test_header_keeps_bits_31_to_23(self):
        stamper = seq.Stamper()
        stamper.set_enable(1 << 2)
        header = (2 << 27) | (1 << 25)
        self.assertEqual(stamper.stamp(header | 0x7FFFFF, 2), header | seq.RESTART)
        self.assertEqual(stamper.stamp(header, 2), header | seq.RESTART | 1)

    def test_flag_ends_at_first_wrap(self):
        stamper = seq.Stamper()
        stamper.set_enable(1)
        lows = [stamper.take(0) for _ in range(seq.SEQ_MODULO + 2)]
        self.assertEqual(lows[0], seq.RESTART)
        self.assertEqual(lows[65535], seq.RESTART | 65535)
        self.assertEqual(lows[65536], 0)
        self.assertEqual(lows[65537], 1)
        self.assertEqual(sum(1 for low in lows if low & seq.RESTART), 65536)

    def test_core_reset_restarts_and_keeps_enable(self):
        stamper = seq.Stamper()
        stamper.set_enable(0b11)
        for _ in range(70_000):
            stamper.take(0)
        stamper.take(1)
        stamper.core_reset()
        self.assertEqual(stamper.enable, 0b11)
        self.assertEqual(stamper.take(0), seq.RESTART)
        self.assertEqual(stamper.take(1), seq.RESTART)

    def test_board_reset_clears_enable(self):
        stamper = seq.Stamper()
        stamper.set_enable(ALL)
        stamper.take(4)
        stamper.board_reset()
        self.assertEqual(stamper.take(4), 0)

    def test_enable_rising_restarts_only_that_destination(self):
        stamper = seq.Stamper()
        stamper.set_enable(0b01)
        for _ in range(3):
            stamper.take(0)
        stamper.set_enable(0b11)
        self.assertEqual(stamper.take(0), seq.RESTART | 3)
        self.assertEqual(stamper.take(1), seq.RESTART)

    def test_enable_falling_returns_to_reset_state(self):
        stamper = seq.Stamper()
        stamper.set_enable(1)
        for _ in range(10):
            stamper.take(0)
        stamper.set_enable(0)
        self.assertEqual(stamper.take(0), 0)
        self.assertEqual((stamper.count[0], stamper.restart[0]), (0, True))
        stamper.set_enable(1)
        self.assertEqual(stamper.take(0), seq.RESTART)

    def test_timed_events(self):
        events = [(0, "board_reset"), (10, "enable", 1 << 7), (20, "cell", 7), (21, "cell", 7),
                  (22, "cell", 3), (30, "core_reset"), (40, "cell", 7), (15, "cell", 7)]
        cells = seq.stamp_events(events)
        self.assertEqual(cells, [(15, 7, seq.RESTART), (20, 7, seq.RESTART | 1),
                                 (21, 7, seq.RESTART | 2), (22, 3, 0), (40, 7, seq.RESTART)])

    def test_unknown_event(self):
        with self.assertRaises(ValueError):
            seq.stamp_events([(0, "relink")])

    def test_reserved_bits_rejected(self):
        with self.assertRaises(ValueError):
            seq.split(1 << 17)
        self.assertEqual(seq.split(seq.RESTART | 9), (True, 9))
        self.assertEqual(seq.low_bits(bytes.fromhex("12010005")), 0x010005)


class RestartDetection(unittest.TestCase):

    def feed(self, lows, receiver=None):
        receiver = receiver or seq.Receiver()
        return receiver, [receiver.arrive(low) for low in lows]

    def test_first_cell_is_a_restart(self):
        receiver, arrivals = self.feed([seq.RESTART, seq.RESTART | 1])
        self.assertEqual(arrivals, [seq.Arrival(True, 0), seq.Arrival(False, 0)])
        self.assertEqual(receiver.restarts, 1)

    def test_gap_counts_lost_cells(self):
        receiver, arrivals = self.feed([seq.RESTART | 4, seq.RESTART | 5, seq.RESTART | 9])
        self.assertEqual(arrivals[2], seq.Arrival(False, 3))
        self.assertEqual(receiver.lost, 3)

    def test_gap_across_the_wrap(self):
        receiver, arrivals = self.feed([seq.RESTART | 65534, 1])
        self.assertEqual(arrivals[1], seq.Arrival(False, 2))

    def test_u1_lost_first_cell_after_restart(self):
        # 40,000 seen, a core reset, cell 0 lost: cell 1 arrives flagged and low
        receiver, arrivals = self.feed([seq.RESTART | 39_999, seq.RESTART | 40_000])
        arrival = receiver.arrive(seq.RESTART | 1)
        self.assertEqual(arrival, seq.Arrival(True, 0))
        self.assertEqual(receiver.lost, 0)

    def test_restart_after_wrapped_stream(self):
        receiver, _ = self.feed([100, 101])
        self.assertEqual(receiver.arrive(seq.RESTART | 500), seq.Arrival(True, 0))

    def test_restart_after_unnumbered_cells(self):
        receiver = seq.Receiver()
        receiver.unnumbered()
        receiver.unnumbered()
        self.assertEqual(receiver.arrive(seq.RESTART | 2), seq.Arrival(True, 0))

    def test_repeat_of_a_number_is_a_restart(self):
        receiver, arrivals = self.feed([seq.RESTART | 7, seq.RESTART | 7])
        self.assertTrue(arrivals[1].restart)

    def test_stamper_to_receiver(self):
        stamper = seq.Stamper()
        stamper.set_enable(1)
        sent = [stamper.take(0) for _ in range(50)]
        stamper.core_reset()
        sent += [stamper.take(0) for _ in range(50)]
        kept = [low for index, low in enumerate(sent) if index not in (10, 11, 50, 51, 52)]
        receiver, _ = self.feed(kept)
        self.assertEqual((receiver.restarts, receiver.lost), (2, 2))


class Hold(unittest.TestCase):

    def test_slack_is_signed_16_bit(self):
        self.assertEqual(hold.slack(0x0010, 0xFFF0), 0x20)
        self.assertEqual(hold.slack(0xFFF0, 0x0010), -0x20)
        self.assertEqual(hold.slack(165, 0), 165)

    def test_hold_zero_is_release_1_0(self):
        for slack in (-300, -1, 0, 1, 165, 200, 32767):
            self.assertTrue(hold.eligible(10, slack, 64, 0, 165))

    def test_full_enough_cell_is_always_eligible(self):
        self.assertTrue(hold.eligible(40, 165, 40, 511, 165))
        self.assertFalse(hold.eligible(39, 165, 40, 511, 165))

    def test_threshold_zero_makes_no_cell_light(self):
        self.assertTrue(hold.eligible(4, 165, 0, 511, 165))

    def test_age_reaches_hold(self):
        # Opened at tick 0 with budget 165: deadline 165, hold 60
        self.assertFalse(hold.eligible(20, hold.slack(165, 59), 64, 60, 165))
        self.assertTrue(hold.eligible(20, hold.slack(165, 60), 64, 60, 165))

    def test_largest_hold_only_past_the_deadline(self):
        self.assertFalse(hold.eligible(20, 0, 64, 511, 165))
        self.assertTrue(hold.eligible(20, -346, 64, 511, 165))
        self.assertFalse(hold.eligible(20, -345, 64, 511, 165))

    def test_u5_budget_lowered_with_hold_zero(self):
        # Budget 165 -> 120 while a cell opened at tick 0 (deadline 165) is young
        for now in (0, 1, 10, 44, 45, 100):
            self.assertTrue(hold.eligible(20, hold.slack(165, now), 64, 0, 120))

    def test_u5_budget_lowered_shifts_the_hold(self):
        # Against budget 120 the age is 45 ticks short, so hold 60 needs 105 ticks
        self.assertFalse(hold.eligible(20, hold.slack(165, 104), 64, 60, 120))
        self.assertTrue(hold.eligible(20, hold.slack(165, 105), 64, 60, 120))

    def test_u5_budget_raised_shifts_the_hold(self):
        # Budget 165 -> 200: the age is 35 ticks long, so hold 60 needs 25 ticks
        self.assertFalse(hold.eligible(20, hold.slack(165, 24), 64, 60, 200))
        self.assertTrue(hold.eligible(20, hold.slack(165, 25), 64, 60, 200))

    def test_compare_is_signed_not_unsigned(self):
        # hold above budget: budget - hold is negative, and only a past deadline passes
        self.assertFalse(hold.eligible(20, 5, 64, 200, 120))
        self.assertTrue(hold.eligible(20, -80, 64, 200, 120))
        self.assertFalse(hold.eligible(20, -79, 64, 200, 120))

    def test_wrapped_time_stamps(self):
        deadline = (0xFFF0 + 165) % hold.TS_MODULO
        self.assertFalse(hold.eligible(20, hold.slack(deadline, 0xFFF0 + 10 - 0x10000), 64, 60, 165))
        self.assertTrue(hold.eligible(20, hold.slack(deadline, (0xFFF0 + 60) % 0x10000), 64, 60, 165))


if __name__ == "__main__":
    unittest.main()
