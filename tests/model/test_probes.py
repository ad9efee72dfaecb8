# ------------------------------------------------------------------
# test_probes.py - leakage between probes with chamber delay
# ------------------------------------------------------------------

import cmath
import math
import unittest

import numpy as np

from model import albion, stimulus


def unit_paths(delays, k):
    """Unit-gain paths of sub-band k, one delay per path, bins b = 0..15."""
    return [[[cmath.exp(-2j * math.pi * delays[r][p] * (albion.BINS * k + b) / stimulus.TRANSFORM)
              for p in range(4)] for r in range(4)] for b in range(albion.BINS)]


def only_probe(H_bins, probe):
    return [[[H_bins[b][r][p] if p == probe else 0j for p in range(4)] for r in range(4)]
            for b in range(albion.BINS)]


def worst_leakage_db(estimator, delays, subbands=range(0, albion.SUBBANDS, 16)):
    worst = 0.0
    for k in subbands:
        H_bins = unit_paths(delays, k)
        for source in range(4):
            estimate = estimator(only_probe(H_bins, source))
            for r in range(4):
                for p in range(4):
                    if p != source:
                        worst = max(worst, abs(estimate[r][p]))
    return 20 * math.log10(worst) if worst > 0 else -math.inf


class ProbeLeakage(unittest.TestCase):

    def test_code_division_leaks_with_delay(self):
        print("\ndelay (samples)   code division   one probe per frame")
        for delay in (0, 4, 16):
            delays = [[delay] * 4 for _ in range(4)]
            code = worst_leakage_db(stimulus.code_division_estimate, delays)
            time = worst_leakage_db(stimulus.time_division_estimate, delays)
            print(f"  {delay:2d}               {code:7.1f} dB      {time} dB")
            self.assertEqual(time, -math.inf)
            if delay == 0:
                self.assertLess(code, -200.0)
        self.assertAlmostEqual(worst_leakage_db(stimulus.code_division_estimate, [[4] * 4] * 4),
                               -32.2, delta=0.3)
        self.assertAlmostEqual(worst_leakage_db(stimulus.code_division_estimate, [[16] * 4] * 4),
                               -20.2, delta=0.3)
        mixed = worst_leakage_db(stimulus.code_division_estimate, stimulus.PROBE_DELAYS)
        print(f"  per-path delays 0..16: code division {mixed:.1f} dB")
        self.assertGreater(mixed, -25.0)

    def test_measured_sums_free_of_other_probes(self):
        """Bit-exact sums of a probe do not change when another probe's paths change."""
        chamber = stimulus.random_chamber("paths", 41, 2.0, 3.0, stimulus.PROBE_DELAYS, dither=False)
        S, _ = albion.measure(chamber.frame, 0, 0)
        for changed in range(4):
            matrices = [[[0j if p == changed else m[r][p] for p in range(4)] for r in range(4)]
                        for m in chamber.matrices]
            other = stimulus.Chamber("other", chamber.gains, matrices, chamber.delays, False)
            S_other, _ = albion.measure(other.frame, 0, 0)
            for k in range(albion.SUBBANDS):
                for r in range(4):
                    for p in range(4):
                        if p == changed:
                            self.assertEqual(S_other[k][r][p], (0, 0))
                        else:
                            self.assertEqual(S_other[k][r][p], S[k][r][p])

        error = 0.0
        signal = 0.0
        for k in range(0, albion.SUBBANDS, 4):
            H = np.mean([np.array(chamber.response(k, b)) for b in range(albion.BINS)], axis=0)
            ideal = H * albion.BINS * (1 + 1j) * albion.PILOT_UNIT
            measured = np.array([[complex(*S[k][r][p]) for p in range(4)] for r in range(4)])
            error = max(error, float(np.abs(measured - ideal).max()))
            signal = max(signal, float(np.abs(ideal).max()))
        print(f"\none probe per frame, per-path delays: sum error {20 * math.log10(error / signal):.1f} dB"
              " of full scale (rounding of the pilot samples)")
        self.assertLess(error / signal, 1e-3)


if __name__ == "__main__":
    unittest.main()
