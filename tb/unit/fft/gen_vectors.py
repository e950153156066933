import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from leq.fft import POINTS, fft64_stream  # noqa: E402
from leq.fixed import bit_reverse  # noqa: E402


def package_constant(name):
    path = os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "leq_pkg.sv")
    match = re.search(r"localparam int %s = (\d+);" % name, open(path).read())
    return int(match.group(1))


FFT_LATENCY = package_constant("FftLatency")
DEMAP_OFFSET = package_constant("DemapOffset")
FRAME_CYCLES = 256


def pack(point):
    real, imag = point
    return ((imag & 0x3FFF) << 14) | (real & 0x3FFF)


def unpack(word):
    def signed(value):
        return value - (1 << 14) if value & 0x2000 else value
    return signed(word & 0x3FFF), signed((word >> 14) & 0x3FFF)


# STIMULUS PATTERNS
def forward_points(rng):
    kind = rng.choice(["samples"] * 6 + ["full", "impulse", "dc", "tone", "extreme", "zero"])
    if kind == "samples":
        return [(rng.randint(-512, 511) * 8, rng.randint(-512, 511) * 8) for _ in range(POINTS)]
    return structured_points(rng, kind, 8191)


def inverse_points(rng):
    kind = rng.choice(["bins"] * 6 + ["full", "impulse", "dc", "tone", "extreme", "zero"])
    if kind == "bins":
        return [(max(-8192, min(8191, round(rng.gauss(0, 700)))),
                 max(-8192, min(8191, round(rng.gauss(0, 700))))) for _ in range(POINTS)]
    return structured_points(rng, kind, 8191)


def structured_points(rng, kind, peak):
    if kind == "full":
        return [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(POINTS)]
    if kind == "impulse":
        points = [(0, 0)] * POINTS
        points[rng.randrange(POINTS)] = (rng.choice([-8192, 8191, 4096]), rng.choice([-8192, 8191, -100]))
        return points
    if kind == "dc":
        value = (rng.choice([-8192, 8191, 1024]), rng.choice([-8192, 8191, -1024]))
        return [value] * POINTS
    if kind == "tone":
        bin_index = rng.randrange(POINTS)
        amplitude = rng.choice([peak, 1000])
        return [(round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
                 round(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS))) for n in range(POINTS)]
    if kind == "extreme":
        return [(rng.choice([-8192, 8191]), rng.choice([-8192, 8191])) for _ in range(POINTS)]
    return [(0, 0)] * POINTS


class Segment:
    """One stretch of frames after a core reset."""

    def __init__(self, rng, frames):
        self.blocks = []
        for frame in range(frames):
            for slot in range(4):
                inverse = slot % 2 == 1
                points = inverse_points(rng) if inverse else forward_points(rng)
                window = frame if slot % 2 == 0 else frame - 1
                valid = 0 if (inverse and frame == 0) else int(rng.random() > 0.1)
                tag = (valid << 7) | (rng.randint(0, 1) << 6) | ((window % 16) << 2) | slot
                self.blocks.append({
                    "points": points,
                    "inverse": inverse,
                    "tag": tag,
                    "stream": [pack(point) for point in fft64_stream(points, inverse)],
                })
        self.cycles = 64 * len(self.blocks) + FFT_LATENCY + 40
        self.tags = {}     # block number -> tag driven with its first point

    def output(self, cycle):
        # contents of the output registers during frame-time cycle `cycle`
        if cycle < FFT_LATENCY:
            return None, 0
        block, position = divmod(cycle - FFT_LATENCY, 64)
        if block >= len(self.blocks):
            return None, self.tags[block]
        entry = self.blocks[block]
        return (entry["stream"][position], bit_reverse(position, 6)), self.tags[block]

    def write(self, cycle):
        # output RAM write at the end of frame-time cycle `cycle`
        if cycle < 1:
            return None
        data, tag = self.output(cycle - 1)
        if data is None or not (tag >> 7) & 1 or not tag & 1:
            return None
        word, index = data
        if index & 1 or ((index >> 5) & 1) == ((index >> 4) & 1):
            return None
        address = (((tag >> 2) & 3) << 4) | (((index >> 5) & 1) << 3) | ((index >> 1) & 7)
        return address, (tag >> 1) & 1, word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=24)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    memory = {}        # (address, half) -> 28-bit word
    last_read = None   # (value, known halves)
    lines = []
    margins = []

    def line(rst, adv, frame_cycle, ring, bins, tag, read_en, read_addr,
             check_out=0, check_tag=0, out=None, out_tag=0):
        word = rst | (adv << 1) | (frame_cycle << 2) | (ring << 10) | (bins << 38)
        word |= (tag << 66) | (read_en << 74) | (read_addr << 75)
        word |= (check_out << 96) | (check_tag << 97)
        if out is not None:
            word |= (out[0] << 100) | (out[1] << 128)
        word |= out_tag << 134
        if last_read is not None:
            value, known = last_read
            word |= (known & 1) << 98
            word |= ((known >> 1) & 1) << 99
            word |= value << 142
        lines.append(word)

    def garbage():
        return (rng.getrandbits(8), rng.getrandbits(28), rng.getrandbits(28), rng.getrandbits(8),
                rng.getrandbits(1), rng.getrandbits(6))

    def reset(length):
        for _ in range(length):
            _, ring, bins, tag, read_en, read_addr = garbage()
            line(1, 0, 0, ring, bins, tag, read_en, read_addr, check_tag=1, out_tag=0)

    segments = [Segment(rng, args.frames), Segment(rng, args.frames // 2)]
    reset(6)
    for number, segment in enumerate(segments):
        # the first segment is cut short by a reset in the middle of a frame
        stop = segment.cycles if number == len(segments) - 1 else segment.cycles - 64 * 5 - 37
        out, out_tag = segment.output(0)
        for cycle in range(stop):
            frame_cycle = cycle % FRAME_CYCLES
            between_frames = frame_cycle == 0 and cycle > 0
            hold_chance = 0.5 if between_frames else 0.02
            while rng.random() < hold_chance:
                hold = garbage()
                line(0, 0, *hold, check_out=int(out is not None), check_tag=1, out=out, out_tag=out_tag)
                hold_chance = 0.6

            block_index, position = divmod(cycle, 64)
            ring, bins, tag = rng.getrandbits(28), rng.getrandbits(28), rng.getrandbits(8)
            if block_index < len(segment.blocks):
                block = segment.blocks[block_index]
                sample = pack(block["points"][position])
                if block["inverse"]:
                    bins = sample
                else:
                    ring = sample
                if position == 0:
                    tag = block["tag"]
            elif position == 0:
                tag &= 0x7F
            if position == 0:
                segment.tags[block_index] = tag
            read_en = int(rng.random() < 0.7)
            read_addr = rng.getrandbits(6)

            # read of this edge returns the contents before its write
            if read_en:
                value = 0
                known = 0
                for half in range(2):
                    if (read_addr, half) in memory:
                        value |= memory[(read_addr, half)] << (28 * half)
                        known |= 1 << half
                last_read = (value, known)
            write = segment.write(cycle)
            if write is not None:
                address, half, word = write
                memory[(address, half)] = word
                if half == 1:
                    window_frame = (cycle - 192 - FFT_LATENCY) // FRAME_CYCLES
                    margins.append(FRAME_CYCLES * window_frame + DEMAP_OFFSET - (cycle + 1))

            out, out_tag = segment.output(cycle + 1)
            line(0, 1, frame_cycle, ring, bins, tag, read_en, read_addr,
                 check_out=int(out is not None), check_tag=1, out=out, out_tag=out_tag)
        if number < len(segments) - 1:
            reset(5)

    with open(os.path.join(args.out, "vectors.hex"), "w") as handle:
        handle.write("// Unit vectors of the transform, generated by tb/unit/fft/gen_vectors.py.\n")
        for word in lines:
            handle.write(f"{word:064x}\n")
    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write("// Line count of vectors.hex, generated by tb/unit/fft/gen_vectors.py.\n")
        handle.write(f"{len(lines):08x}\n")
    print(f"{len(lines)} cycles, smallest margin of a Y write to the demap's first read: {min(margins)}")


if __name__ == "__main__":
    main()
