import re
import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from leq import ring, stimulus, timeline, top  # noqa: E402


def clean_case(order):
    case = gen_cases.Case(f"clean_{order}", 3, order)
    case.make_stream(gen_cases.LEAD_PAIRS + gen_cases.aligned_pairs(18))
    case.stream = stimulus.Stream(len(case.words), order, stimulus.Channel.clean(), case.rng,
                                  phase=512 - gen_cases.LEAD_PAIRS)
    case.words = case.stream.words()
    case.write(gen_cases.tuned_cfg(order), case.cycles[0] + 40, "tuned")
    case.run()
    case.check()
    return case


class ChainTest(unittest.TestCase):
    def test_clean_channel(self):
        for order in (16, 32):
            case = clean_case(order)
            errors, total = gen_cases.symbol_errors(case, first_window=4)
            self.assertGreater(total, 200)
            self.assertLessEqual(errors, total // 100, f"{order}APSK")

    def test_first_bank_at_window_12(self):
        case = clean_case(16)
        update = case.model.epochs[0].updates[0]
        self.assertEqual(update.window_a, 0)
        self.assertEqual(update.active_from, case.model.epochs[0].frames[top.ACTIVATE_WINDOW] + 128)

    def test_radii(self):
        self.assertEqual(stimulus.ring_radii(16), [ring.CFG_DEFAULT["radius1"], ring.CFG_DEFAULT["radius2"]])
        self.assertEqual(stimulus.ring_radii(32)[2], ring.CFG_DEFAULT["radius3"])


class RingTest(unittest.TestCase):
    def test_default_matches_package(self):
        text = (ROOT / "rtl" / "leq_pkg.sv").read_text()
        block = re.search(r"CfgDefault = \{(.*?)\};", text, re.S).group(1)
        values = {name: int(value) for value, name in re.findall(r"\d+'[bd](\d+),?\s*//\s*(\w+)", block)}
        self.assertEqual(values, ring.CFG_DEFAULT)

    def test_pack_round_trip(self):
        cfg = ring.make_cfg(apsk32=1, radius3=8191, noise_load=65535, smooth_shift=7)
        self.assertEqual(ring.unpack_cfg(ring.pack_cfg(cfg)), cfg)
        self.assertEqual(ring.pack_cfg(ring.CFG_DEFAULT) & 0x3FFF, 428 << 1)

    def test_reset_release(self):
        # rst_n moves just after the event edge, and the fourth edge after it rises takes a pair
        cycles = list(range(200, 2000, 8))
        event = timeline.Event(timeline.CORE_RESET, 10, 0, length=50)
        plan = timeline.Timeline(cycles, [event], 3000)
        self.assertEqual(plan.epochs()[1][0], cycles[10] + 50 + 4)
        self.assertEqual(plan.epochs()[0][0], timeline.START_CYCLE + 3)


if __name__ == "__main__":
    unittest.main()
