# =============================================================================
# test_model.py : self-checks of the reference model
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beamformer_model as bf


def steering(start, difference):
    return (bf.wrap(difference, 16) << 18) | bf.wrap(start, 18)


class ArithmeticTest(unittest.TestCase):

    def test_shading_floors(self):
        word = bf.join_word(-32768, 1000)
        self.assertEqual(bf.shade(word, 0), (-3136, 95))
        self.assertEqual(bf.shade(word, 5), (-32248, 984))

    def test_focus_scale(self):
        self.assertEqual(bf.focus_scale(0, 64), 65535)
        self.assertEqual(bf.focus_scale(24, 40), 65535)
        self.assertEqual(bf.focus_scale(1, 64), 64527)
        self.assertEqual(bf.focus_scale(64, 64), 32768)
        self.assertEqual(bf.focus_scale(260, 40), 13981)

    def test_delay_recursion_by_hand(self):
        # A = (100 * 65535) >> 16 = 99, bound 256 * 5 = 1280
        result = bf.delays(steering(1000, -300), 100, 5, 0, 0, 0, 40)
        self.assertEqual(result, [1000, 700, 499, 397, 394, 490, 685, 979, 1280, 1280, 1280, 1280])
        self.assertEqual([delay >> 8 for delay in result], [3, 2, 1, 1, 1, 1, 2, 3, 5, 5, 5, 5])

    def test_delay_start_clamps_at_zero(self):
        result = bf.delays(steering(300, 40), 0, 100, 256, 0, -1792, 64)
        self.assertEqual(result[:3], [0, 40, 80])

    def test_sine_table(self):
        self.assertEqual(len(bf.SINE_TABLE), 65)
        self.assertEqual(bf.SINE_TABLE[0], 0)
        self.assertEqual(bf.SINE_TABLE[16], 783)
        self.assertEqual(bf.SINE_TABLE[32], 1447)
        self.assertEqual(bf.SINE_TABLE[64], 2047)
        self.assertEqual(bf.sine_cosine(0), (0, 2047))
        self.assertEqual(bf.sine_cosine(64), (2047, 0))
        self.assertEqual(bf.sine_cosine(128), (0, -2047))
        self.assertEqual(bf.sine_cosine(192), (-2047, 0))
        self.assertEqual(bf.sine_cosine(200), (-bf.SINE_TABLE[56], bf.SINE_TABLE[8]))

    def test_phase_and_rotation(self):
        self.assertEqual(bf.phase(61184, 4096), 0)
        self.assertEqual(bf.phase(300, 4096), 44)
        self.assertEqual(bf.phase(300, 6144), 194)
        self.assertEqual(bf.rotate(1000, 0, 64), (0, -1000))


class CorrelatorTest(unittest.TestCase):

    def test_finds_lag_minus_seven(self):
        rng = random.Random(7)
        extended = [[[(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000))
                      for _ in range(bf.ROWS)] for _ in range(bf.CORRELATOR_COLUMNS)]
                    for _ in range(bf.BLOCK + 32)]
        current = extended[16:16 + bf.BLOCK]
        window = []
        for column in range(bf.CORRELATOR_COLUMNS):
            for offset in range(bf.WINDOW_SAMPLES):
                source = extended[16 + offset - 8 + 7][column]
                window.append((bf.join_word(*source[0]) << 32) | bf.join_word(*source[1]))
        lag, sums = bf.correlate_block(current, window)
        self.assertEqual(lag, -7)

    def test_tie_goes_to_lower_lag(self):
        current = [[[(0, 0)] * bf.ROWS] * bf.CORRELATOR_COLUMNS] * bf.BLOCK
        lag, _ = bf.correlate_block(current, [0] * bf.WINDOW_WORDS)
        self.assertEqual(lag, -8)


class NavigationTest(unittest.TestCase):

    def send(self, model, words):
        for index, word in enumerate(words):
            model.nav_word(word, index == 0, index == len(words) - 1)

    def test_malformed_packets(self):
        model = bf.BeamformerModel()
        self.send(model, [0x02000000, 512, 3])
        self.send(model, [0x02000000, 999])
        self.send(model, [0x04000000, 0x10000040, 0x01000000, 0])
        self.send(model, [0x7E000000, 1, 2])
        model.nav_word(0x01000123, first=True)
        self.send(model, [0x03000005, 0x11111111, 0x22222222, 0x33333333])
        self.send(model, [0x03000009])
        model.nav_word(0x44444444)
        self.send(model, [0x05000000])

        self.assertEqual(model.motion_offset, 512)
        self.assertEqual(model.carrier_ratio, bf.RESET_CARRIER_RATIO)
        self.assertEqual(model.next_ping_number, 0)
        self.assertEqual(model.coefficients[5], 0x1111111122222222)
        self.assertIsNone(model.coefficients[6])
        self.assertEqual(model.malformed_packets, 6)
        self.assertEqual(model.status_words[1] & 0xFFFF, 6)

    def test_core_reset_discards_until_first(self):
        model = bf.BeamformerModel()
        model.nav_word(0x03000010, first=True)
        model.nav_word(0xAAAAAAAA)
        model.core_reset()
        model.nav_word(0xBBBBBBBB)
        model.nav_word(0xCCCCCCCC, last=True)
        self.send(model, [0x02000000, 100, 5])
        self.assertEqual(model.motion_offset, 100)
        self.assertEqual(model.malformed_packets, 0)


class ReferenceTest(unittest.TestCase):

    def start_ping(self, model, number, micronav, previous_length):
        for index, word in enumerate([0x01000000 | (int(micronav) << 16) | number, previous_length]):
            model.nav_word(word, index == 0, index == 1)
        model.sample_word(0, first=True)

    def test_header_outcomes(self):
        model = bf.BeamformerModel()
        model.ref_word((5 << 16) | 0, first=True)
        self.assertEqual(len(model.reference_queue), 1)
        self.start_ping(model, 5, False, 0)
        self.assertEqual(model.discarded_windows, 1)

        model = bf.BeamformerModel()
        self.start_ping(model, 0xFFFF, False, 0)
        model.ref_word((0x0000 << 16) | 0, first=True)
        self.assertEqual(len(model.reference_queue), 1)
        model.ref_word((0xFFFE << 16) | 0, first=True)
        self.assertEqual(model.discarded_windows, 0)
        self.assertEqual(len(model.reference_queue), 2)

    def test_stray_words_counted(self):
        model = bf.BeamformerModel()
        self.start_ping(model, 1, False, 0)
        for _ in range(3):
            model.ref_word(0x1234)
        self.assertEqual(model.discarded_reference_words, 3)


class ResetTest(unittest.TestCase):

    def test_sample_reset_marks_cut_sample(self):
        model = bf.BeamformerModel()
        model.coefficients = [0] * 256
        for index, word in enumerate([0x01000042, 0]):
            model.nav_word(word, index == 0, index == 1)
        for n in range(3):
            for stave in range(bf.STAVES):
                model.sample_word(0x00010001, first=(n == 0 and stave == 0))
        self.assertEqual(len(model.beam_words), 3 * bf.BEAMS)
        model.sample_reset(words_sent=200)
        self.assertEqual(len(model.beam_words), 201)
        self.assertEqual(model.beam_words[-1], (2 << 62) | (0x42 << 16) | 1)
        self.assertEqual(model.aborted_pings, 1)
        self.assertTrue(model.next_without_reference)

    def test_mark_after_odd_ping_starts(self):
        model = bf.BeamformerModel()
        model.coefficients = [0] * 256
        for number, length in ((1, 1), (2, 1), (3, 12)):
            for index, word in enumerate([0x01000000 | number, 0]):
                model.nav_word(word, index == 0, index == 1)
            for n in range(length):
                for stave in range(bf.STAVES):
                    model.sample_word(0x00010001, first=(n == 0 and stave == 0))
        model.sample_reset(words_sent=10 * bf.BEAMS + 31)
        self.assertEqual(model.beam_words[-1], (2 << 62) | (3 << 16) | 10)
        self.assertEqual(model.aborted_pings, 1)

    def test_core_reset_keeps_discarded_count(self):
        model = bf.BeamformerModel()
        for _ in range(10):
            model.sample_word(0x12345678)
        model.nav_word(0x05000000, first=True, last=True)
        model.core_reset()
        model.nav_word(0x05000000, first=True, last=True)
        self.assertEqual([word & 0xFFFF for word in model.status_words[0::4]], [10, 10])
        model.sample_reset()
        model.nav_word(0x05000000, first=True, last=True)
        self.assertEqual(model.status_words[8] & 0xFFFF, 0)


class ScheduleTest(unittest.TestCase):

    def test_steady_intervals(self):
        self.assertEqual(bf.steady_interval(2), 768)
        self.assertEqual(bf.steady_interval(3), 515)
        self.assertLessEqual(bf.steady_interval(3), 1536 // 3 + 12)
        self.assertEqual(bf.steady_interval(4), 384)

    def test_lane_slots(self):
        for lanes in (2, 3, 4):
            starts, _ = bf.dispatch_schedule(lanes, 4)
            for beam, (cycle, lane) in enumerate(starts):
                self.assertEqual(cycle % bf.COLUMNS, lane)
                self.assertEqual(lane, beam % lanes)


class CorrectionWaitTest(unittest.TestCase):

    def load(self, model, lag):
        model.ping_active = True
        model.micronav = True
        model.ping_without_reference = False
        model.previous_length = 128
        model.pending = (0, 256 * lag)
        model._load_correction(1)
        return model.applied_correction

    def wait_load(self, timeout, ready):
        model = bf.BeamformerModel()
        model.timeout = timeout
        model.correction_ready_in(0, ready)
        applied = self.load(model, 3)
        return applied, model.late_references, model.correction_log[-1][3]

    def test_ready_in_each_cycle_before_expiry(self):
        # twelve cycles cover every phase of the two-lane slots
        for timeout in (13, 111, 112, 118, 123, 16384):
            for ready in range(timeout - 12, timeout):
                self.assertEqual(self.wait_load(timeout, ready), (768, 0, "correlated"))
            self.assertEqual(self.wait_load(timeout, timeout), (0, 1, "tie"))
            self.assertEqual(self.wait_load(timeout, timeout + 1), (0, 1, "late"))

    def test_timeout_zero_acts_as_one(self):
        for timeout in (0, 1):
            self.assertEqual(self.wait_load(timeout, 0), (768, 0, "correlated"))
            self.assertEqual(self.wait_load(timeout, 1), (0, 1, "tie"))
            self.assertEqual(self.wait_load(timeout, 111), (0, 1, "late"))

    def test_dropped_correction_cleared(self):
        for ready, used in ((110, True), (111, False), (112, False)):
            model = bf.BeamformerModel()
            model.timeout = 111
            model.correction_ready_in(0, ready)
            self.assertEqual(self.load(model, 6), 1536 if used else 0)
            self.assertIsNone(model.pending)


class TestModeTest(unittest.TestCase):

    def ping(self, model, number, micronav, previous_length, words):
        for index, word in enumerate([0x01000000 | (int(micronav) << 16) | number, previous_length]):
            model.nav_word(word, index == 0, index == 1)
        for index, word in enumerate(words):
            model.sample_word(word, first=(index == 0))

    def test_memories_hold_their_last_word(self):
        # Beams in test mode equal those of stave memories full of the held word
        results = []
        for test_mode in (True, False):
            model = bf.BeamformerModel()
            model.coefficients = [steering(2560, 40)] * 256
            self.ping(model, 1, False, 0, [0x40002000] * bf.STAVES)
            model.core_reset()
            model.sample_reset()
            model.set_test_mode(test_mode)
            words = 0x40002000
            if test_mode:
                self.send_coefficient(model)
                self.assertEqual(model.coefficients[7], steering(2560, 40))
                words = 0x12345678
            self.ping(model, 2, False, 0, [words] * (2 * bf.STAVES))
            results.append(model.beam_words[bf.BEAMS:])
        self.assertEqual(results[0], results[1])

    def send_coefficient(self, model):
        for index, word in enumerate([0x03000007, 0xFFFFFFFF, 0xFFFFFFFF]):
            model.nav_word(word, index == 0, index == 2)

    def test_unknown_held_word(self):
        # taps of zero, so each range sample reads its own words
        model = bf.BeamformerModel()
        model.coefficients = [0] * 256
        self.ping(model, 1, False, 0, [0x40002000] * bf.STAVES + [0x10001000] * bf.STAVES)
        model.core_reset()
        model.sample_reset()
        with self.assertRaises(bf.UnspecifiedError):
            model.set_test_mode(True)

    def test_disabled_banks_tie_at_lag_minus_8(self):
        model = bf.BeamformerModel()
        model.coefficients = [steering(2560, 40)] * 256
        self.ping(model, 1, False, 0, [0x40002000] * bf.STAVES)
        model.core_reset()
        model.sample_reset()
        model.set_test_mode(True)
        self.ping(model, 2, False, 0, [0] * bf.STAVES)
        model.ref_word((3 << 16) | 0, first=True)
        rng = random.Random(11)
        for _ in range(bf.WINDOW_WORDS):
            model.ref_word(rng.getrandbits(64))
        self.ping(model, 3, True, 64, [0] * (bf.BLOCK * bf.STAVES))
        self.assertEqual(model.correction_log[-1][1:], (0, -2048, "finished"))


if __name__ == "__main__":
    unittest.main()
