# ------------------------------------------------------------------
# test_framing.py - target and pilot framing, formats
# ------------------------------------------------------------------

import unittest

from model import albion, stimulus
from model.albion import Apply, Banks, Measurement


class Formats(unittest.TestCase):

    def test_apply_rounding_and_saturation(self):
        one = 1 << albion.COEF_FRAC
        eye = [[(one if i == j else 0, 0) for j in range(4)] for i in range(4)]
        t = [(5, -7), (-32768, 32767), (1, 0), (0, -1)]
        self.assertEqual(albion.apply_bin(eye, t), t)
        half = [[(one // 2 if i == j else 0, 0) for j in range(4)] for i in range(4)]
        self.assertEqual(albion.apply_bin(half, [(3, -3)] * 4), [(2, -1)] * 4)
        big = [[(8191, -8192)] * 4 for _ in range(4)]
        self.assertEqual(albion.apply_bin(big, [(32767, 32767)] * 4)[0], (32767, -64))

    def test_words_round_trip(self):
        row = [(8191, -8192), (-1, 0), (123, -456), (0, 1)]
        self.assertEqual(albion.unpack_coef_row(albion.pack_coef_row(row)), row)
        self.assertLess(albion.pack_coef_row(row), 1 << 112)
        S = [[((r * 4 + p) * 1000 - 8000, -(r + p) * 77777) for p in range(4)] for r in range(4)]
        self.assertEqual(albion.unpack_pilot_word(albion.pack_pilot_word(S)), S)

    def test_derotation_undoes_training_sequence(self):
        for q in range(1, 5):
            symbol = (1 + 1j) * 1j ** (q - 1) * (300 + 200j)
            re, im = albion.derotate(int(symbol.real), int(symbol.imag), q)
            self.assertEqual(complex(re, im), (1 + 1j) * (300 + 200j))


class PilotFraming(unittest.TestCase):

    def setUp(self):
        self.chamber = stimulus.random_chamber("framing", 61, 2.0, 4.0)
        self.frames = [self.chamber.frame_words(p, 0) for p in range(4)]

    def clean(self):
        measurement = Measurement(0, 0)
        for probe in range(4):
            for n, word in enumerate(self.frames[probe]):
                measurement.accept(word, probe == 0 and n == 0)
        return measurement

    def test_stream_matches_frame_model(self):
        S, _ = albion.measure(self.chamber.frame, 0, 0)
        measurement = self.clean()
        self.assertEqual(measurement.state, "done")
        self.assertEqual(measurement.sums, S)
        self.assertFalse(measurement.framing_error)

    def test_waits_for_first(self):
        measurement = Measurement(0, 0)
        for word in self.frames[3][:1000]:
            measurement.accept(word, False)
        self.assertEqual(measurement.state, "waiting")

    def test_early_first_restarts(self):
        reference = self.clean()
        measurement = Measurement(0, 0)
        for n, word in enumerate(self.frames[0][:5000]):
            measurement.accept(word, n in (0, 1))
        for word in self.frames[1][:300]:
            measurement.accept(word, False)
        self.assertTrue(measurement.framing_error)
        for probe in range(4):
            for n, word in enumerate(self.frames[probe]):
                measurement.accept(word, probe == 0 and n == 0)
        self.assertEqual(measurement.sums, reference.sums)

    def test_first_at_expected_position(self):
        measurement = Measurement(1, 1)
        for repetition in range(2):
            for probe in range(4):
                for n, word in enumerate(self.chamber.frame_words(probe, repetition)):
                    measurement.accept(word, probe == 0 and n == 0)
        self.assertFalse(measurement.framing_error)
        S, _ = albion.measure(self.chamber.frame, 1, 1)
        self.assertEqual(measurement.sums, S)


class TargetFraming(unittest.TestCase):

    def setUp(self):
        self.banks = Banks()
        one = 1 << albion.COEF_FRAC
        self.eye = [[(one if i == j else 0, 0) for j in range(4)] for i in range(4)]
        self.banks.refresh_start()
        for k in range(albion.SUBBANDS):
            self.banks.write(k, self.eye)
        self.banks.refresh_done()
        self.apply = Apply(self.banks)

    def feed(self, count, first_at=(), start=1):
        outputs = []
        for n in range(count):
            outputs += self.apply.accept(albion.pack_sample(start + n, -n), n in first_at)
        return outputs

    def test_unaligned_samples_give_zeros(self):
        outputs = self.feed(8)
        self.assertEqual(outputs, [(0, 0, False)] * 8)
        self.assertFalse(self.apply.framing_error)
        outputs = self.feed(4, first_at=(0,))
        self.assertEqual(outputs[0], (1, 0, True))
        self.assertFalse(self.apply.framing_error)

    def test_early_first_drops_cut_bin(self):
        self.feed(4, first_at=(0,))
        outputs = self.feed(6, first_at=(2,), start=100)
        self.assertTrue(self.apply.framing_error)
        self.assertEqual([y[:2] for y in outputs], [(102, -2), (103, -3), (104, -4), (105, -5)])
        self.assertTrue(outputs[0][2])

    def test_repeated_first(self):
        outputs = self.feed(5, first_at=(0, 1))
        self.assertTrue(self.apply.framing_error)
        self.assertEqual(len(outputs), 4)
        self.assertEqual(outputs[0], (2, -1, True))

    def test_late_first_still_starts_frame(self):
        self.feed(albion.FRAME_SAMPLES, first_at=(0,))
        self.assertFalse(self.apply.framing_error)
        outputs = self.feed(8)
        self.assertTrue(self.apply.framing_error)
        self.assertTrue(outputs[0][2])
        self.assertFalse(any(flag for *_, flag in outputs[1:]))


if __name__ == "__main__":
    unittest.main()
