import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from exponent_sweep import float_difference, random_bin, reduced_exponent  # noqa: E402
from leq import eng  # noqa: E402
from leq.fixed import round_shift  # noqa: E402

WORD_HIGH = (1 << 17) - 1
WORD_LOW = -(1 << 17)
# Engine arithmetic, Precision: measured figures, not bounds
PRECISION_MEAN = 0.7           # mean difference below Gram condition 10, random bins
LARGEST_FOUND = 31.4           # largest single difference found below condition 10 (bin a)
# bins named there: h, condition, exponent, reduced, difference in LSB, each rounded as stated
NAMED_BINS = (
    (((640, 524), (-362, 166), (551, -541), (-25, -157)), 9.08, 5, True, 31.4),
    (((409, -501), (21, 1059), (-196, -206), (-230, -404)), 9.66, 5, False, 25.5),
    (((-1414, -672), (-2186, 8), (802, -332), (632, -390)), 99.1, 4, False, 182.1),
)
SWEEP_BINS = 20000


def gram_words(h, noise_load, exponent):
    """G11, G22 and both parts of G12 after rounding, before saturation."""
    h11, h12, h21, h22 = h
    shift = 17 - 2 * exponent
    load = noise_load << 8
    p = eng.cmul(h12, eng.conj(h11))
    r = eng.cmul(h22, eng.conj(h21))
    values = (h11[0] ** 2 + h11[1] ** 2 + h21[0] ** 2 + h21[1] ** 2 + load,
              h12[0] ** 2 + h12[1] ** 2 + h22[0] ** 2 + h22[1] ** 2 + load,
              p[0] + r[0], p[1] + r[1])
    return [round_shift(value, shift) for value in values]


def balanced_channels(rng):
    """Channels whose columns both hold two large entries, with the largest part near the top of its range."""
    for length in range(8, 18):
        top = (1 << length) - 1
        for _ in range(60):
            parts = top - rng.integers(0, max(2, top >> 5), size=8)
            signs = rng.choice([-1, 1], size=8)
            values = [int(v) for v in parts * signs]
            if length == 17:
                values = [max(v, -(1 << 17)) for v in values]
            yield tuple((values[2 * k], values[2 * k + 1]) for k in range(4))


def loads():
    # every noise-load length at the top of its range, where e_max allows the largest load term
    return [0, 288, 1774] + [(1 << bits) - 1 for bits in range(1, 17)]


class ExponentTest(unittest.TestCase):
    def test_no_gram_word_saturates(self):
        rng = np.random.default_rng(7)
        checked = 0
        for h in balanced_channels(rng):
            for noise_load in loads():
                exponent = eng.estimate_exponent(h, noise_load)
                for value in gram_words(h, noise_load, exponent):
                    self.assertTrue(WORD_LOW <= value <= WORD_HIGH, (h, noise_load, exponent, value))
                checked += 1
        self.assertGreater(checked, 10000)

    def test_orthogonal_mixing_at_the_load_limit(self):
        # 45-degree mixing at about -5 dB, Gram condition 1, noise load 1774
        h = ((400, 400), (400, -400), (400, 400), (-400, 400))
        self.assertEqual(eng.estimate_exponent(h, 1774), 6)
        coefficients = eng.invert(h, 1774, 6, False)
        exact = 6133.458
        for value, sign in zip(coefficients, (1, -1, 1, -1, 1, 1, -1, -1)):
            self.assertLessEqual(abs(value - sign * exact), 1)

    def test_precision_below_condition_10(self):
        rng = np.random.default_rng(11)
        differences = []
        for index in range(SWEEP_BINS):
            h, noise_load = random_bin(rng, index)
            difference, condition, in_range = float_difference(h, noise_load)
            if condition < 10 and in_range:
                differences.append(difference)
        self.assertGreater(len(differences), SWEEP_BINS // 2)
        self.assertLessEqual(max(differences), LARGEST_FOUND)
        self.assertLessEqual(float(np.mean(differences)), PRECISION_MEAN)

    def test_precision_named_bins(self):
        for h, condition, exponent, reduced, stated in NAMED_BINS:
            difference, measured, in_range = float_difference(h, 0)
            self.assertTrue(in_range)
            self.assertEqual(round(measured, 2 if condition < 10 else 1), condition, h)
            self.assertEqual(eng.estimate_exponent(h, 0), exponent, h)
            self.assertEqual(reduced_exponent(h, 0), reduced, h)
            self.assertEqual(round(difference, 1), stated, h)
        self.assertEqual(max(stated for _, condition, _, _, stated in NAMED_BINS if condition < 10), LARGEST_FOUND)

    def test_reduced_bin_at_the_full_exponent(self):
        # bin a at e = 6: 1.6 LSB off in W22, and no Gram word saturates
        h = NAMED_BINS[0][0]
        self.assertEqual(tuple(eng.invert(h, 0, 6, False)[6:8]), (-8532, 30530))
        self.assertEqual(tuple(eng.invert(h, 0, 5, False)[6:8]), (-8527, 30497))
        for value in gram_words(h, 0, 6):
            self.assertTrue(WORD_LOW <= value <= WORD_HIGH, value)


if __name__ == "__main__":
    unittest.main()
