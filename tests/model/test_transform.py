import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from leq import fft  # noqa: E402


def random_points(rng, amplitude):
    return [(int(i) << 3, int(q) << 3) for i, q in rng.integers(-amplitude, amplitude, size=(64, 2))]


class TransformTest(unittest.TestCase):
    def test_round_trip(self):
        rng = np.random.default_rng(1)
        for _ in range(100):
            points = random_points(rng, 300)
            back = fft.fft64(fft.fft64(points, False), True)
            worst = max(max(abs(b[0] - p[0]), abs(b[1] - p[1])) for b, p in zip(back, points))
            self.assertLessEqual(worst, 8)

    def test_scaling(self):
        # forward gives the DFT / 8, inverse the unnormalized inverse DFT / 8
        rng = np.random.default_rng(2)
        for _ in range(20):
            points = random_points(rng, 128)
            forward = fft.fft64(points, False)
            reference = np.fft.fft([complex(*point) for point in points]) / 8
            self.assertLess(max(abs(complex(*f) - r) for f, r in zip(forward, reference)), 4)
            inverse = fft.fft64(forward, True)
            reference = np.fft.ifft([complex(*f) for f in forward]) * 8
            self.assertLess(max(abs(complex(*v) - r) for v, r in zip(inverse, reference)), 4)


if __name__ == "__main__":
    unittest.main()
