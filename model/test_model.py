import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mlse_model as model  # noqa: E402


def random_taps(rng, spread=(60, 30, 20, 14, 10, 6, 4)):
    return [(rng.randint(-r, r), rng.randint(-r, r)) for r in spread]


def random_data(rng):
    return [rng.getrandbits(1) for _ in range(model.DATA)]


class GuardTest(unittest.TestCase):

    def test_golay_recursion(self):
        a = [1]
        b = [1]
        while len(a) < 64:
            a, b = a + b, a + [-v for v in b]
        self.assertEqual([model.symbol(bit) for bit in model.guard_bits()], a)

    def test_start_state_and_tail(self):
        self.assertEqual(model.start_state(8), 2)
        self.assertEqual(model.start_tail(8), 1)
        self.assertEqual(model.start_state(4), 1)
        self.assertEqual(model.start_tail(4), 1)


class CompareTest(unittest.TestCase):

    def test_sign_compare_matches_min(self):
        rng = random.Random(7)
        for _ in range(20000):
            base = rng.randrange(1 << 16)
            c0 = rng.randrange(40000)
            c1 = c0 + rng.randint(-32767, 32767)
            if c1 < 0:
                continue
            wrapped_0 = (base + c0) & model.METRIC_MASK
            wrapped_1 = (base + c1) & model.METRIC_MASK
            self.assertEqual(model.wrapped_less(wrapped_1, wrapped_0), c1 < c0)

    def test_tie_takes_lower_predecessor(self):
        for value in (0, 1, 32767, 32768, 65535):
            self.assertFalse(model.wrapped_less(value, value))

    def test_branch_metric_saturates(self):
        self.assertEqual(model.branch_metric((127, -128), (-512, 512)), 7938)
        self.assertEqual(model.branch_metric((-128, 127), (512, -512)), 7938)
        self.assertEqual(model.branch_metric((10, -3), (4, 1)), 36 + 16)


class TableTest(unittest.TestCase):

    def direct(self, taps, states, state, tail, bit):
        m = model.memory(states)
        length = 6 - m
        bits = [bit] + [(state >> (m - i)) & 1 for i in range(1, m + 1)]
        bits += [(tail >> (length - i)) & 1 for i in range(1, length + 1)]
        return tuple(sum(taps[i][part] * model.symbol(bits[i]) for i in range(7))
                     for part in (0, 1))

    def test_entries_against_direct_sums(self):
        rng = random.Random(11)
        for states in (4, 8):
            m = model.memory(states)
            for _ in range(20):
                taps = random_taps(rng, (128,) * 7)
                taps = [(max(-128, min(127, i)), max(-128, min(127, q))) for i, q in taps]
                table = model.table_entries(taps, states)
                for state in range(states):
                    for tail in range(1 << (6 - m)):
                        for bit in (0, 1):
                            self.assertEqual(model.expected(table, states, state, tail, bit),
                                             self.direct(taps, states, state, tail, bit))

    def test_entry_range_and_packing(self):
        worst = [(127, -128), (-128, -128), (-128, -128), (-128, -128),
                 (-128, -128), (-128, -128), (-128, -128)]
        for states in (4, 8):
            entries = model.table_entries(worst, states)
            values = [v for entry in entries for v in entry]
            self.assertGreaterEqual(min(values), -512)
            self.assertLessEqual(max(values), 511)
            for entry, word in zip(entries, model.table_data(worst, states)):
                self.assertLess(word, 1 << 20)
                self.assertEqual((model.to_signed(word, 10), model.to_signed(word >> 10, 10)),
                                 entry)
        entries = model.table_entries(worst, 8)
        self.assertEqual(entries[0][0], 511)
        self.assertEqual(entries[7][1], -512)


class DecodeTest(unittest.TestCase):

    def test_noiseless_channel_decodes_exactly(self):
        rng = random.Random(3)
        for states in (4, 8):
            for _ in range(4):
                taps = random_taps(rng)
                data = random_data(rng)
                samples = model.channel_samples(data, taps)
                self.assertEqual(model.decode_block(samples, taps, states), data)

    def test_four_and_eight_states_agree_without_far_taps(self):
        # Taps 3 to 6 must be zero, because the 4-state tails cancel tap 3 per survivor.
        # At this noise both decoders make errors, and they must make the same ones.
        rng = random.Random(5)
        errors = 0
        for _ in range(6):
            taps = random_taps(rng, (60, 30, 20, 0, 0, 0, 0))
            data = random_data(rng)
            samples = model.channel_samples(data, taps, model.gaussian_noise(rng, 20, 512))
            decisions = model.decode_block(samples, taps, 8)
            self.assertEqual(model.decode_block(samples, taps, 4), decisions)
            errors += sum(a != b for a, b in zip(decisions, data))
        self.assertGreater(errors, 0)

    def test_forced_steps_store_guard_bits(self):
        rng = random.Random(9)
        for states in (4, 8):
            m = model.memory(states)
            taps = random_taps(rng)
            samples = model.channel_samples(random_data(rng), taps,
                                            model.gaussian_noise(rng, 40, 512))
            _, record = model.decode_block(samples, taps, states, trace=True)
            every = (1 << states) - 1
            for step in list(range(m)) + list(range(model.DATA + m, model.BLOCK)):
                expected = every if model.forced_bit(step, states) else 0
                self.assertEqual(record.decisions[step], expected)

    def test_margin_check_catches_a_wrapped_compare(self):
        rng = random.Random(13)
        taps = random_taps(rng)
        samples = model.channel_samples(random_data(rng), taps)
        _, record = model.decode_block(samples, taps, 8, trace=True)
        self.assertLess(model.compare_margin(record, 8), 32768)
        record.true_differences[10][0] += 65536
        with self.assertRaises(AssertionError):
            model.compare_margin(record, 8)


class FormatTest(unittest.TestCase):

    def test_sample_beats_round_trip(self):
        rng = random.Random(17)
        streams = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(512)]
                   for _ in range(2)]
        beats = model.pack_beats(*streams)
        self.assertEqual(len(beats), 64)
        self.assertEqual(beats[0] & 0xFF, streams[0][0][0] & 0xFF)
        self.assertEqual((beats[0] >> 144) & 0xFF, streams[1][1][0] & 0xFF)
        self.assertEqual((beats[1] >> 8) & 0xFF, streams[0][8][1] & 0xFF)
        self.assertEqual(list(model.unpack_beats(beats)), streams)

    def test_decision_beats(self):
        bits = [0] * model.DATA
        bits[17] = 1
        beats = model.pack_decisions(bits)
        self.assertEqual(len(beats), 28)
        self.assertEqual(beats[1], 0x0002)
        self.assertEqual(model.unpack_decisions(beats), bits)

    def test_tap_register(self):
        self.assertEqual(model.tap_register((-128, 127)), 0x7F80)
        self.assertEqual(model.tap_from_register(0x7F80), (-128, 127))

    def test_survivor_word_layout(self):
        decisions = list(range(256)) * 2
        words = model.survivor_words(decisions, 8)
        self.assertEqual(len(words), 128)
        self.assertEqual(words[0], 0x03020100)
        self.assertEqual(len(model.survivor_words([0] * 512, 4)), 64)


if __name__ == "__main__":
    unittest.main()
