import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from leq import eng, stimulus, top  # noqa: E402
from test_defaults import mode_write  # noqa: E402

SECOND_BANK = top.ACTIVATE_WINDOW + top.WINDOWS_PER_PERIOD
OFFSETS = (-25e3, -22.4e3, 0.0, 22.4e3, 25e3)    # the tracked range, its centre and 2.6 kHz past it
DRAWS = 8
STRONG_MIXING = 0.6


def run_draw(order, offset, draw, frames=50, level=1.0):
    # draws 4 to 7 mix the polarizations strongly
    rng = np.random.default_rng(500 + draw)
    mixing = 0.3 if draw < DRAWS // 2 else STRONG_MIXING
    channel = stimulus.Channel(rng, phase=rng.uniform(-np.pi, np.pi), frequency=offset, mixing=mixing)
    for delay in channel.taps:
        channel.taps[delay] = channel.taps[delay] * level
    case = gen_cases.Case(f"acquisition_{order}", 600 + draw, order)
    case.make_stream(gen_cases.LEAD_PAIRS + gen_cases.aligned_pairs(frames))
    case.stream = stimulus.Stream(len(case.words), order, channel, case.rng,
                                  phase=stimulus.PERIOD_PAIRS - gen_cases.LEAD_PAIRS)
    case.words = case.stream.words()
    cfg = mode_write(order)
    if cfg is not None:
        case.write(cfg, case.cycles[0] + 40, "mode")
    case.run()
    case.check()
    return gen_cases.symbol_errors(case, first_window=SECOND_BANK)


def survey(order, offset, draw, level=1.0):
    """Symbol errors, the CORDIC's final x of every update and the error of every measured alpha."""
    magnitudes = []
    alpha_errors = []
    true_alpha = offset * stimulus.PERIOD_PAIRS / stimulus.SAMPLE_RATE * 65536
    angle = eng.angle
    update = eng.Engine.update

    def recording_angle(re, im):
        result = angle(re, im)
        magnitudes.append(result[1])
        return result

    def recording_update(engine, *args):
        coefficients, handover = update(engine, *args)
        if handover.frequency_valid and engine.frequency_known:
            alpha_errors.append(handover.frequency - true_alpha)
        return coefficients, handover

    eng.angle = recording_angle
    eng.Engine.update = recording_update
    try:
        errors = run_draw(order, offset, draw, level=level)
    finally:
        eng.angle = angle
        eng.Engine.update = update
    return errors, magnitudes, alpha_errors


class AcquisitionTest(unittest.TestCase):
    def check_order(self, order):
        for offset in OFFSETS:
            for draw in range(DRAWS):
                with self.subTest(offset=offset, draw=draw):
                    errors, total = run_draw(order, offset, draw)
                    self.assertGreater(total, 400)
                    self.assertEqual(errors, 0, f"{order}APSK at {offset / 1e3:+.1f} kHz, draw {draw}")

    def test_16apsk(self):
        self.check_order(16)

    def test_32apsk(self):
        self.check_order(32)

    def test_reference_check_at_minus_6_db(self):
        # every update but the first must pass the check with a factor of 4 to spare
        for order in (16, 32):
            for offset in (-25e3, 0.0, 25e3):
                for draw in range(DRAWS):
                    with self.subTest(order=order, offset=offset, draw=draw):
                        _, magnitudes, _ = survey(order, offset, draw, level=0.5)
                        self.assertEqual(len(magnitudes), 2)
                        self.assertGreaterEqual(min(magnitudes), 4 * eng.REFERENCE_THRESHOLD)


def pilot_pair(scale, turn):
    # pilot bins of a clean channel rotated by `turn`, as the forward transform leaves them
    window_x, window_y = stimulus.pilot_windows()
    rotation = scale * np.exp(2j * np.pi * turn)
    bins = []
    for window in (np.stack([window_x, window_y]), np.stack([window_x, -window_y])):
        for polarization in range(2):
            values = np.fft.fft(window[polarization] * rotation)
            bins.append([(int(round(v.real)), int(round(v.imag))) for v in values])
    return bins[0], bins[1], bins[2], bins[3]


class ReferenceCheckTest(unittest.TestCase):
    def test_lost_input_restarts_the_frame(self):
        engine = eng.Engine()
        advance = 0.01
        first = engine.update(*pilot_pair(1.0, 0.0), False, 288, 2)[1]
        self.assertEqual((first.reference, first.frequency, first.frequency_valid), (0, 0, True))
        second = engine.update(*pilot_pair(1.0, advance), True, 288, 2)[1]
        self.assertTrue(second.frequency_valid)
        self.assertLessEqual(abs(second.frequency - round(advance * 65536)), 4)

        # zero input: no reference, the loops keep their own frequency, and the estimate
        # restarts from the lost pair
        lost = engine.update(*pilot_pair(0.0, 0.0), True, 288, 2)[1]
        self.assertEqual((lost.reference, lost.frequency, lost.frequency_valid), (0, 0, False))
        self.assertEqual(engine.estimate[1], ((0, 0),) * 4)

        # The input returns. Its first pair fails against the zero estimate, a second failure
        # in a row, so the loops restart from zero frequency as after a reset. The next pair
        # measures alpha again.
        back = engine.update(*pilot_pair(1.0, 3 * advance), True, 288, 2)[1]
        self.assertEqual((back.reference, back.frequency, back.frequency_valid), (0, 0, True))
        again = engine.update(*pilot_pair(1.0, 4 * advance), True, 288, 2)[1]
        self.assertTrue(again.frequency_valid)
        self.assertLessEqual(abs(again.frequency - round(advance * 65536)), 4)


if __name__ == "__main__":
    unittest.main()
