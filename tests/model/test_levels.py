# ------------------------------------------------------------------
# test_levels.py - gain, pilot count and identity through the model
# ------------------------------------------------------------------

import math
import unittest

import numpy as np

from model import albion, inv, stimulus

SAMPLE_SUBBANDS = range(0, albion.SUBBANDS, 8)


def norm(C):
    return math.sqrt(sum(re * re + im * im for row in C for re, im in row))


class SubbandLevels(unittest.TestCase):

    def test_subbands_24db_apart(self):
        chamber = stimulus.level_chamber("level24", 31, 4.5, dither=False)
        S, sat = albion.measure(chamber.frame, 0, 0)
        self.assertFalse(sat)
        steps = []
        for k in range(0, albion.SUBBANDS, 2):
            strong, sat_strong = inv.invert_subband(S[k], 0, 0, 1)
            weak, sat_weak = inv.invert_subband(S[k + 1], 0, 0, 1)
            self.assertFalse(sat_strong or sat_weak)
            steps.append(20 * math.log10(norm(weak) / norm(strong)))
        print(f"\ncoefficient step over 128 sub-band pairs: mean {np.mean(steps):.3f} dB, "
              f"min {min(steps):.3f} dB, max {max(steps):.3f} dB")
        for step in steps:
            self.assertAlmostEqual(step, 24.0, delta=0.05)


class PilotCounts(unittest.TestCase):
    """The sums stay within the floor of the shift, and the inversion undoes k."""

    def check_count(self, chamber, log2n, shift, lam):
        S, sat = albion.measure(chamber.frame, log2n, shift)
        self.assertFalse(sat)
        count = 1 << log2n
        worst = 0.0
        for k in SAMPLE_SUBBANDS:
            for r in range(4):
                for p in range(4):
                    ideal = count * albion.BINS * chamber.A[k, r, p] / (1 << shift)
                    for value, exact in zip(S[k][r][p], ideal):
                        self.assertLessEqual(value, exact)
                        self.assertGreater(value, exact - albion.BINS * count)
            C, sat = inv.invert_subband(S[k], log2n, shift, lam)
            self.assertFalse(sat)
            H = inv.chamber(S[k], log2n, shift)
            expected = np.array(inv.invert_float(H, inv.lambda_value(lam))) * (1 << albion.COEF_FRAC)
            error = np.abs(np.array([[complex(*c) for c in row] for row in C]) - expected)
            worst = max(worst, float(error.max()))
        return worst

    def test_every_count_with_its_shift(self):
        chamber = stimulus.random_chamber("counts", 32, 2.0, 4.0, dither=False)
        print("\npilot count N with shift log2 N: worst coefficient error against float (LSB)")
        for log2n in range(8):
            worst = self.check_count(chamber, log2n, log2n, inv.LAMBDA_RESET)
            print(f"  N={1 << log2n:3d}  {worst:5.2f}")
            self.assertLess(worst, 2.0)

    def test_shift_below_count(self):
        chamber = stimulus.random_chamber("small", 33, 0.4, 0.5, dither=False)
        worst = self.check_count(chamber, 3, 0, 0)
        self.assertLess(worst, 2.0)


class IdentityChamber(unittest.TestCase):

    def check_identity(self, log2n, shift):
        S, sat = albion.measure(stimulus.identity_chamber().frame, log2n, shift)
        self.assertFalse(sat)
        diagonal = round((1 << albion.COEF_FRAC) / (1 + inv.lambda_value(inv.LAMBDA_RESET)))
        for k in range(albion.SUBBANDS):
            C, sat = inv.invert_subband(S[k], log2n, shift, inv.LAMBDA_RESET)
            self.assertFalse(sat)
            for i in range(4):
                for j in range(4):
                    re, im = C[i][j]
                    if i == j:
                        self.assertLessEqual(abs(re - diagonal), 1, (k, i, j, C[i][j]))
                    else:
                        self.assertEqual(re, 0, (k, i, j, C[i][j]))
                    self.assertEqual(im, 0, (k, i, j, C[i][j]))

    def test_identity_single(self):
        self.check_identity(0, 0)

    def test_identity_repeated(self):
        self.check_identity(2, 2)


if __name__ == "__main__":
    unittest.main()
