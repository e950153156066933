import argparse
import os
import random
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from leq import bfly  # noqa: E402
from leq.fixed import bit_reverse, to_unsigned  # noqa: E402


def package_constant(name):
    with open(os.path.join(ROOT, "rtl", "leq_pkg.sv")) as handle:
        match = re.search(r"localparam int %s = (\d+);" % name, handle.read())
    return int(match.group(1))


ACTIVATE_WINDOW = package_constant("ActivateWindow")
PILOT_WINDOWS = (package_constant("PilotWindowA"), package_constant("PilotWindowB"))


def pack_sample(value):
    i, q = value
    return to_unsigned(i, 14) | to_unsigned(q, 14) << 14


def pack_coef(word):
    packed = 0
    for position, part in enumerate(word):
        packed |= to_unsigned(part, 16) << (16 * position)
    return packed


def random_sample(rng):
    if rng.random() < 0.05:
        return (rng.choice((-8192, 8191)), rng.choice((-8192, 8191)))
    return (rng.randint(-8192, 8191), rng.randint(-8192, 8191))


def random_coef(rng):
    # mostly matrices of moderate gain, some full-scale words to reach saturation
    if rng.random() < 0.2:
        return tuple(rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(8))
    return tuple(rng.randint(-12000, 12000) for _ in range(8))


class Segment:
    def __init__(self, frames, update_frames, refused_periods):
        self.frames = frames
        self.update_frames = update_frames
        self.refused_periods = refused_periods


def build(latency, seed):
    rng = random.Random(seed)
    stimulus = []
    expected = []
    banks = [[(0,) * 8] * 64, [(0,) * 8] * 64]
    segments = [
        Segment(40, [5, 22], refused_periods={1}),
        Segment(20, [6], refused_periods=set()),
    ]

    for segment in segments:
        # BFLY STATE AFTER RESET
        bank_b_active = False
        identity = True
        pending = False

        for _ in range(3):
            stimulus.append(dict(core_rst=1, adv=rng.randint(0, 1)))
            expected.append(None)

        # FORWARD BINS PER WINDOW
        blocks = segment.frames + 2
        x_bins = [[random_sample(rng) for _ in range(64)] for _ in range(blocks)]
        y_bins = [[random_sample(rng) for _ in range(64)] for _ in range(blocks)]

        def is_pilot(window):
            return window % 16 in PILOT_WINDOWS and (window // 16) not in segment.refused_periods

        def fft_output(t):
            if t < latency:
                return dict(fft_out_data=rng.getrandbits(28), fft_out_index=rng.getrandbits(6), fft_out_tag=0)
            block, step = divmod(t - latency, 64)
            frame, slot = divmod(block, 4)
            window = frame if slot in (0, 2) else frame - 1
            index = bit_reverse(step, 6)
            if slot == 0:
                data = pack_sample(x_bins[frame][index])
            elif slot == 2:
                data = pack_sample(y_bins[frame][index])
            else:
                data = rng.getrandbits(28)
            pilot = slot in (0, 2) and is_pilot(window)
            tag = 0x80 | pilot << 6 | (window % 16) << 2 | slot
            return dict(fft_out_data=data, fft_out_index=index, fft_out_tag=tag)

        # PILOT WRITES BY FRAME TIME
        pilot_writes = {}
        for window in range(segment.frames):
            if not is_pilot(window):
                continue
            for slot, source in ((0, x_bins), (2, y_bins)):
                for step in range(64):
                    index = bit_reverse(step, 6)
                    t = 256 * window + 64 * slot + latency + step + 1
                    address = (0 if window % 16 == 0 else 64) + index
                    pilot_writes[t] = (address, slot == 2, pack_sample(source[window][index]))

        # ENGINE UPDATES
        engine_queue = []
        engine_done_at = None
        update_starts = {256 * frame + 40: frame for frame in segment.update_frames}

        window_outputs = {}
        total = 256 * segment.frames
        t = 0
        while t < total:
            frame, cycle = divmod(t, 256)
            stall = 0
            if cycle == 0 and rng.random() < 0.4:
                stall = rng.randint(1, 6)
            elif rng.random() < 0.004:
                stall = rng.randint(1, 3)

            if t in update_starts:
                words = [random_coef(rng) for _ in range(64)]
                engine_queue = list(enumerate(words))

            for wall in range(stall + 1):
                adv = 1 if wall == stall else 0
                entry = dict(core_rst=0, adv=adv, frame_cycle=cycle, frame_window=frame % 16)
                entry.update(fft_output(t))

                # engine writes go to the inactive bank, in wall time
                if engine_queue and rng.random() < 0.5:
                    bin_index, word = engine_queue.pop(0)
                    entry.update(coef_write_en=1, coef_write_bin=bin_index, coef_write_data=pack_coef(word))
                    banks[0 if bank_b_active else 1][bin_index] = word
                    if not engine_queue:
                        engine_done_at = len(stimulus) + 3
                if engine_done_at == len(stimulus):
                    entry["eng_done"] = 1
                    engine_done_at = None

                check = dict(pilot=1, pilot_en=0)
                if adv:
                    if t in pilot_writes:
                        address, field_y, value = pilot_writes[t]
                        check.update(pilot_en=1, pilot_addr=address, pilot_y=int(field_y), pilot_value=value)
                    if frame >= 1 and (64 <= cycle < 128 or 192 <= cycle < 256):
                        x_out, y_out = window_outputs[frame - 1]
                        source = x_out if cycle < 128 else y_out
                        check.update(bin=1, bin_value=pack_sample(source[cycle % 64]))

                    # window settings are latched as slot C enters the FFT
                    if cycle == 128:
                        if frame % 16 == ACTIVATE_WINDOW and pending:
                            bank_b_active = not bank_b_active
                            identity = False
                            pending = False
                        coefs = None if identity else list(banks[1 if bank_b_active else 0])
                        window_outputs[frame] = bfly.apply(x_bins[frame], y_bins[frame], coefs)

                if entry.get("eng_done"):
                    pending = True

                stimulus.append(entry)
                expected.append(check)
            t += 1

    return stimulus, expected


def encode_stimulus(entry):
    word = entry.get("core_rst", 0)
    word |= entry.get("adv", 0) << 1
    word |= entry.get("frame_cycle", 0) << 2
    word |= entry.get("frame_window", 0) << 10
    word |= entry.get("fft_out_data", 0) << 14
    word |= entry.get("fft_out_index", 0) << 42
    word |= entry.get("fft_out_tag", 0) << 48
    word |= entry.get("coef_write_en", 0) << 56
    word |= entry.get("coef_write_bin", 0) << 57
    word |= entry.get("eng_done", 0) << 63
    word |= entry.get("coef_write_data", 0) << 64
    return word


def encode_expected(check):
    if check is None:
        return 0
    word = check.get("bin", 0)
    word |= check.get("bin_value", 0) << 1
    word |= check.get("pilot", 0) << 29
    word |= check.get("pilot_en", 0) << 30
    word |= check.get("pilot_addr", 0) << 31
    word |= check.get("pilot_y", 0) << 38
    word |= check.get("pilot_value", 0) << 39
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", type=int, default=package_constant("FftLatency"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stimulus, expected = build(args.latency, args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        handle.write("// generated by tb/unit/bfly/gen.py\n")
        for entry in stimulus:
            handle.write("%048x\n" % encode_stimulus(entry))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.write("// generated by tb/unit/bfly/gen.py\n")
        for check in expected:
            handle.write("%017x\n" % encode_expected(check))
    with open(os.path.join(args.out, "meta.hex"), "w") as handle:
        handle.write("// generated by tb/unit/bfly/gen.py\n")
        handle.write("%08x\n" % len(stimulus))


if __name__ == "__main__":
    main()
