# ------------------------------------------------------------------
# test_banks.py - bank valid bits and swap rules
# ------------------------------------------------------------------

import unittest

from model import albion
from model.albion import Banks


def refresh(banks, tag):
    banks.refresh_start()
    for k in range(albion.SUBBANDS):
        banks.write(k, tag)
    banks.refresh_done()


class BankRules(unittest.TestCase):

    def test_reset_state(self):
        banks = Banks()
        self.assertEqual(banks.valid, [False, False])
        self.assertEqual(banks.active, 0)
        self.assertFalse(banks.pending)
        self.assertFalse(banks.frame_start())
        self.assertIsNone(banks.read(0))

    def test_automatic_swap_once_per_refresh(self):
        banks = Banks()
        refresh(banks, "first")
        self.assertTrue(banks.pending)
        self.assertTrue(banks.frame_start())
        self.assertEqual(banks.read(7), "first")
        for _ in range(5):
            self.assertFalse(banks.frame_start())

        refresh(banks, "second")
        self.assertTrue(banks.frame_start())
        self.assertEqual(banks.read(7), "second")
        for _ in range(5):
            self.assertFalse(banks.frame_start())
            self.assertEqual(banks.read(255), "second")

    def test_refresh_clears_shadow_valid(self):
        banks = Banks()
        refresh(banks, "first")
        banks.frame_start()
        refresh(banks, "second")
        banks.refresh_start()
        self.assertEqual(banks.valid[banks.shadow], False)
        self.assertTrue(banks.valid[banks.active])
        self.assertFalse(banks.pending)
        self.assertFalse(banks.frame_start())

    def test_manual_swap_waits_for_request(self):
        banks = Banks()
        banks.auto = False
        refresh(banks, "first")
        self.assertFalse(banks.pending)
        self.assertFalse(banks.frame_start())
        self.assertIsNone(banks.read(0))
        banks.request_swap()
        self.assertTrue(banks.pending)
        self.assertTrue(banks.frame_start())
        self.assertEqual(banks.read(0), "first")
        self.assertFalse(banks.armed)
        self.assertFalse(banks.frame_start())

    def test_request_during_refresh_waits_for_last_write(self):
        banks = Banks()
        refresh(banks, "first")
        banks.frame_start()
        banks.auto = False
        refresh(banks, "second")
        self.assertFalse(banks.pending)

        # a second refresh starts before any swap, request arrives at sub-band 99
        banks.refresh_start()
        for k in range(100):
            banks.write(k, "third")
        banks.request_swap()
        self.assertFalse(banks.pending)
        self.assertFalse(banks.frame_start())
        self.assertEqual(banks.read(0), "first")
        for k in range(100, albion.SUBBANDS):
            banks.write(k, "third")
        self.assertFalse(banks.frame_start())
        banks.refresh_done()
        self.assertTrue(banks.frame_start())
        self.assertEqual(banks.read(255), "third")
        self.assertFalse(banks.frame_start())

    def test_request_before_refresh_is_kept(self):
        banks = Banks()
        banks.auto = False
        banks.request_swap()
        self.assertFalse(banks.frame_start())
        refresh(banks, "first")
        self.assertTrue(banks.frame_start())
        self.assertEqual(banks.read(0), "first")

    def test_pending_swap_refuses_calibration(self):
        model = albion.Albion()
        model.banks.auto = True
        refresh(model.banks, "first")
        self.assertFalse(model.start_calibration())
        self.assertTrue(model.read(albion.REG_STATUS) & albion.STATUS_REFUSED)
        model.write(albion.REG_STATUS, albion.STATUS_REFUSED)
        self.assertFalse(model.read(albion.REG_STATUS) & albion.STATUS_REFUSED)
        model.banks.frame_start()
        self.assertTrue(model.start_calibration())
        self.assertFalse(model.start_calibration())

    def test_main_reset_invalidates_banks(self):
        banks = Banks()
        refresh(banks, "first")
        banks.frame_start()
        banks.reset()
        self.assertIsNone(banks.read(0))
        self.assertFalse(banks.pending)


class TwoCalibrations(unittest.TestCase):
    """After the second calibration the banks must not swap back every frame."""

    def calibrate(self, model, chamber_words):
        model.write(albion.REG_CONTROL, 1)
        self.assertEqual(model.phase, albion.PHASE_WAITING)
        for probe in range(4):
            for n, word in enumerate(chamber_words[probe]):
                model.pilot(word, probe == 0 and n == 0)
        self.assertEqual(model.phase, albion.PHASE_REFRESH)
        return model.finish_refresh(1000)

    def frame(self, model, words):
        outputs = []
        for n, word in enumerate(words):
            outputs += model.target(word, n == 0)
        return outputs

    def test_no_swap_back(self):
        from model import stimulus
        chambers = [stimulus.random_chamber(f"c{n}", 50 + n, 2.0, 4.0) for n in range(2)]
        pilots = [[c.frame_words(p, 0) for p in range(4)] for c in chambers]
        targets = [albion.pack_sample((n * 37) % 20001 - 10000, (n * 91) % 30001 - 15000)
                   for n in range(albion.FRAME_SAMPLES)]

        model = albion.Albion()
        outputs = self.frame(model, targets)
        self.assertTrue(all(re == 0 and im == 0 for re, im, _ in outputs))

        first = self.calibrate(model, pilots[0])
        second_frame = self.frame(model, targets)
        self.assertEqual(model.apply.swaps, 1)
        second = self.calibrate(model, pilots[1])
        for count in range(4):
            outputs = self.frame(model, targets)
            self.assertEqual(model.apply.swaps, 2)
            self.assertEqual(model.banks.read(0), second[0])
        expected = albion.apply_bin(second[3], [albion.unpack_sample(w) for w in targets[192:196]])
        self.assertEqual([(re, im) for re, im, _ in outputs[192:196]], expected)
        self.assertNotEqual(first[3], second[3])
        self.assertTrue(second_frame[0][2])
        self.assertEqual(sum(1 for *_, flag in outputs if flag), 1)


if __name__ == "__main__":
    unittest.main()
