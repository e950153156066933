import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from leq import dmp  # noqa: E402

PILOT_MASKED = (15, 0, 1, 2, 3)
CFG_FIELDS = (("apsk32", 0, 1), ("radius1", 1, 13), ("radius2", 14, 13), ("radius3", 27, 13),
              ("loop_kp_shift", 40, 4), ("loop_ki_shift", 44, 4), ("llr_scale", 48, 8),
              ("noise_load", 56, 16), ("smooth_shift", 72, 3))
RADII = {0: (428, 1156, 1307), 1: (248, 705, 1307)}

# Segments: modulation, windows, Es/N0 in dB, carrier offset in turns per symbol, lock check.
SEGMENTS = (
    dict(apsk32=0, windows=32, esn0=16.0, offset=0.0004, locked=True),
    dict(apsk32=1, windows=32, esn0=20.0, offset=0.0004, locked=True),
    dict(apsk32=0, windows=32, esn0=11.0, offset=0.004, locked=False),
    dict(apsk32=1, windows=32, esn0=14.0, offset=-0.006, locked=False),
)


def pack_cfg(cfg):
    word = 0
    for name, low, width in CFG_FIELDS:
        word |= (cfg[name] & ((1 << width) - 1)) << low
    return word


def segment_cfg(rng, segment):
    apsk32 = segment["apsk32"]
    radii = RADII[apsk32]
    cfg = dict(apsk32=apsk32, radius1=radii[0], radius2=radii[1], radius3=radii[2],
               loop_kp_shift=4, loop_ki_shift=10, llr_scale=32 if apsk32 == 0 else 64,
               noise_load=64, smooth_shift=2)
    if not segment["locked"]:
        cfg["loop_kp_shift"] = int(rng.integers(0, 16))
        cfg["loop_ki_shift"] = int(rng.integers(0, 16))
        cfg["llr_scale"] = int(rng.choice([1, 7, 32, 100, 255]))
        cfg["radius1"] = int(radii[0] + rng.integers(-60, 60))
        cfg["radius2"] = int(radii[1] + rng.integers(-120, 120))
        cfg["radius3"] = int(rng.integers(0, 8192)) if rng.random() < 0.2 else radii[2]
        cfg["noise_load"] = int(rng.integers(0, 1 << 16))
    return cfg


def main(out_dir):
    rng = np.random.default_rng(7)
    model = dmp.Demap()
    window_lines = []
    ram_lines = []
    expected_lines = []
    capture_lines = []
    symbol_count = 0
    window_count = 0
    failures = 0

    for segment in SEGMENTS:
        apsk32 = segment["apsk32"]
        points = dmp.constellation(apsk32, RADII[apsk32])
        sigma = 1024 / math.sqrt(2 * 10 ** (segment["esn0"] / 10))
        bit_errors = 0
        bit_total = 0
        for index in range(segment["windows"]):
            window = window_count % 16
            cfg = segment_cfg(rng, segment)
            if window in PILOT_MASKED:
                mask = 0xFFFF
            elif segment["locked"]:
                mask = 0
            else:
                mask = int(rng.integers(0, 1 << 16)) & int(rng.integers(0, 1 << 16))

            symbols = ([], [])
            labels = []
            for j in range(16):
                pair = []
                for pol in range(2):
                    angle, radius, label = points[rng.integers(len(points))]
                    turn = angle / 65536 + segment["offset"] * symbol_count + 0.01 * pol
                    if not segment["locked"] and rng.random() < 0.03:
                        radius *= rng.uniform(2, 6.3)
                    i_value = radius * math.cos(2 * math.pi * turn) + rng.normal() * sigma
                    q_value = radius * math.sin(2 * math.pi * turn) + rng.normal() * sigma
                    symbols[pol].append((int(np.clip(round(i_value), -8192, 8191)),
                                         int(np.clip(round(q_value), -8192, 8191))))
                    pair.append(label)
                labels.append(pair)
                symbol_count += 1

            words, capture = model.window(symbols[0], symbols[1], mask, cfg, window)

            for j in range(16):
                word = 0
                for pol in range(2):
                    i_value, q_value = symbols[pol][j]
                    word |= ((q_value & 0x3FFF) << 14 | (i_value & 0x3FFF)) << (28 * pol)
                ram_lines.append(f"{word:016x}")
            window_lines.append(f"{pack_cfg(cfg) << 20 | mask << 4 | window:032x}")
            expected_lines.extend(f"{word:013x}" for word in words)
            if capture is not None:
                capture_lines.append(f"{capture[0] << 16 | capture[1]:08x}")

            # Hard decisions of the second half of a segment against the sent labels.
            if segment["locked"] and index >= segment["windows"] // 2:
                sent = [labels[j] for j in range(16) if not (mask >> j) & 1]
                for word, pair in zip(words, sent):
                    for pol in range(2):
                        for bit in range(5 if apsk32 else 4):
                            value = (word >> (5 * (5 * pol + bit))) & 0x1F
                            bit_errors += int((value >= 16) != bool((pair[pol] >> bit) & 1))
                            bit_total += 1
            window_count += 1

        if segment["locked"]:
            rate = bit_errors / bit_total
            limit = 0.01
            status = "ok" if rate < limit else "FAIL"
            failures += status != "ok"
            print(f"lock {'32APSK' if apsk32 else '16APSK'} Es/N0 {segment['esn0']} dB "
                  f"offset {segment['offset']} turn/symbol: bit error rate {rate:.5f} {status}")

    os.makedirs(out_dir, exist_ok=True)
    files = (("windows.hex", window_lines), ("ram.hex", ram_lines),
             ("expected.hex", expected_lines), ("captures.hex", capture_lines))
    for name, lines in files:
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write("// Generated by tb/unit/dmp/gen.py.\n")
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "meta.hex"), "w") as handle:
        handle.write("// Generated by tb/unit/dmp/gen.py.\n")
        handle.write(f"{len(window_lines):08x}\n{len(expected_lines):08x}\n{len(capture_lines):08x}\n")
    print(f"{len(window_lines)} windows, {len(expected_lines)} LLR words, {len(capture_lines)} captures")
    return failures


if __name__ == "__main__":
    sys.exit(1 if main(sys.argv[1]) else 0)
