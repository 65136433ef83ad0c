"""PRBS-31 generator and lane checker of the model."""

import random
import unittest

from hsmodel import prbs


def recurrence_bits(start, count):
    """Bits from b[n] = b[n-31] xor b[n-28], with the 31 bits of the start state
    as the history, oldest (s[30]) first."""
    history = [start >> (30 - k) & 1 for k in range(31)]
    for _ in range(count):
        history.append(history[-31] ^ history[-28])
    return history[31:]


class Generator(unittest.TestCase):

    def test_seeds(self):
        self.assertEqual(prbs.seed(0), 0x7FFFFFFF)
        self.assertEqual(prbs.seed(5), 0x7FFFFFFA)
        self.assertEqual(prbs.seed(prbs.FRAME_LANE), 0x7FFFFFEF)
        with self.assertRaises(ValueError):
            prbs.seed(17)

    def test_first_bits_of_lane_0(self):
        # From all ones, s[30] xor s[27] is 0 until the zeros reach s[27]
        bits = prbs.lane_bits(0, 40)
        self.assertEqual(bits[:28], [0] * 28)
        self.assertEqual(bits[28:31], [1, 1, 1])
        self.assertEqual(bits[31:34], [0, 0, 0])

    def test_polynomial(self):
        for lane in (0, 1, 7, 16):
            self.assertEqual(prbs.lane_bits(lane, 2000), recurrence_bits(prbs.seed(lane), 2000))

    def test_state_holds_last_bits(self):
        generator = prbs.Generator(3)
        bits = generator.bits(100)
        expected = int("".join(map(str, bits[-31:])), 2)
        self.assertEqual(generator.state, expected)

    def test_lanes_differ(self):
        patterns = {tuple(prbs.lane_bits(lane, 256)) for lane in range(17)}
        self.assertEqual(len(patterns), 17)

    def test_balance(self):
        bits = prbs.lane_bits(9, 1 << 16)
        self.assertLess(abs(sum(bits) - (1 << 15)), 600)


class Checker(unittest.TestCase):

    def pattern(self, lane=2, skip=0, count=4000):
        return prbs.lane_bits(lane, skip + count)[skip:]

    def test_locks_from_any_place(self):
        for skip in (0, 17, 1000):
            checker = prbs.Checker().feed(self.pattern(skip=skip, count=32 + 64))
            self.assertTrue(checker.locked)
            self.assertEqual(checker.locks, 1)

    def test_no_lock_one_bit_early(self):
        checker = prbs.Checker().feed(self.pattern(count=32 + 63))
        self.assertEqual(checker.state, prbs.VERIFY)

    def test_clean_pattern_counts_bits_only(self):
        checker = prbs.Checker().feed(self.pattern(count=32 * 100))
        self.assertEqual(checker.errors, 0)
        self.assertFalse(checker.lock_lost)

        # The 96th bit locks it at the end of window 2, so windows 3 to 99 are counted
        self.assertEqual(checker.bits, 97 * 32)

    def test_one_line_error_counts_once(self):
        bits = self.pattern(count=32 * 60)
        for where in (400, 401, 1000, 1500):
            bits[where] ^= 1
        checker = prbs.Checker().feed(bits)
        self.assertEqual(checker.errors, 4)
        self.assertTrue(checker.locked)
        self.assertFalse(checker.lock_lost)

    def test_fed_back_checker_would_count_three(self):
        # The self-synchronising form predicts from received bits, so one
        # error shows again 28 and 31 bits later
        bits = self.pattern(count=400)
        bits[200] ^= 1
        misses = [n for n in range(31, len(bits)) if bits[n] != bits[n - 31] ^ bits[n - 28]]
        self.assertEqual(misses, [200, 228, 231])

    def test_error_before_lock_restarts_seed(self):
        bits = self.pattern(count=600)
        bits[50] ^= 1
        checker = prbs.Checker().feed(bits)
        self.assertTrue(checker.locked)
        self.assertEqual(checker.errors, 0)

    def test_random_data_never_locks(self):
        generator = random.Random(5)
        checker = prbs.Checker().feed([generator.randrange(2) for _ in range(20000)])
        self.assertEqual(checker.locks, 0)
        self.assertEqual(checker.bits, 0)

    def test_stuck_lanes_never_lock(self):
        for level in (0, 1):
            checker = prbs.Checker().feed([level] * 5000)
            self.assertEqual(checker.locks, 0, f"stuck at {level}")
            self.assertEqual(checker.bits, 0)

    def test_swapped_polarity_never_locks(self):
        checker = prbs.Checker().feed([1 - bit for bit in self.pattern(count=5000)])
        self.assertEqual(checker.locks, 0)

    def test_loss_counts_the_losing_window(self):
        generator = random.Random(8)
        bits = self.pattern(count=32 * 20) + [generator.randrange(2) for _ in range(32 * 4)]
        checker = prbs.Checker().feed(bits)
        self.assertTrue(checker.lock_lost)
        self.assertFalse(checker.locked)
        locked_windows = [errors for started, errors in checker.windows if started]
        self.assertGreaterEqual(locked_windows[-1], prbs.LOSS_ERRORS)
        self.assertEqual(checker.errors, sum(locked_windows))
        self.assertEqual(checker.bits, 32 * len(locked_windows))

    def test_seven_errors_keep_lock(self):
        bits = self.pattern(count=32 * 10)
        for where in range(5 * 32 + 3, 5 * 32 + 31, 4):
            bits[where] ^= 1
        checker = prbs.Checker().feed(bits)
        self.assertEqual(checker.errors, 7)
        self.assertTrue(checker.locked)

    def test_window_phase(self):
        bits = self.pattern(count=32 * 10)
        for phase in (0, 5, 31):
            checker = prbs.Checker(phase).feed(bits)
            self.assertEqual(len(checker.windows), (len(bits) - phase) // 32 + (phase > 0))

    def test_reset_reseeds_without_counting(self):
        bits = self.pattern(count=32 * 30)
        checker = prbs.Checker().feed(bits[:32 * 10])
        checker.reset()
        checker.feed(bits[32 * 10:])
        self.assertTrue(checker.locked)
        self.assertEqual(checker.locks, 2)
        self.assertEqual(checker.errors, 0)


if __name__ == "__main__":
    unittest.main()
