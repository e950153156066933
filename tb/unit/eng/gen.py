"""Writes pilot pairs, expected coefficients and hand-over values for the engine unit bench."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from leq import eng  # noqa: E402
from leq.fixed import to_unsigned  # noqa: E402
from leq.pilots import PILOT_AMPLITUDE, pilot_signs  # noqa: E402

DATA_LIMIT = (1 << 13) - 1

# Updates: channel gain, noise rms per bin, noise_load, smooth_shift, eng_chain, core reset
# before, carrier phase step since the previous pair and the turn between the two windows.
# The phase steps cover all four quadrants of gamma, so the CORDIC fold is taken both ways.
# The weak pairs give final x of 204 and 450 (new frame) and 1,369 (just above the threshold).
UPDATES = (
    dict(gain=2.0, noise=0.0, noise_load=64, smooth=2, chain=True, reset=False, step=0.00, spread=0.000),
    dict(gain=2.0, noise=40.0, noise_load=104, smooth=2, chain=True, reset=False, step=0.03, spread=0.004),
    dict(gain=2.0, noise=40.0, noise_load=64, smooth=0, chain=True, reset=False, step=0.27, spread=-0.010),
    dict(gain=1.0, noise=20.0, noise_load=0, smooth=7, chain=False, reset=False, step=0.45, spread=0.020),
    dict(gain=6.0, noise=80.0, noise_load=20000, smooth=3, chain=True, reset=False, step=-0.31, spread=-0.030),
    dict(gain=0.1, noise=4.0, noise_load=65535, smooth=1, chain=True, reset=True, step=0.10, spread=0.002),
    dict(gain=0.1, noise=4.0, noise_load=1024, smooth=1, chain=True, reset=False, step=-0.48, spread=0.001),
    dict(gain=16.0, noise=0.0, noise_load=7, smooth=2, chain=True, reset=False, step=0.21, spread=0.060),
    dict(gain=2.0, noise=40.0, noise_load=300, smooth=4, chain=False, reset=False, step=-0.12, spread=0.000),
    dict(gain=2.0, noise=40.0, noise_load=1024, smooth=4, chain=True, reset=False, step=0.62, spread=-0.045),
    dict(gain=0.005, noise=1.0, noise_load=1024, smooth=2, chain=True, reset=False, step=0.05, spread=0.010),
    dict(gain=0.002, noise=1.0, noise_load=500, smooth=3, chain=True, reset=False, step=0.05, spread=0.010),
    dict(gain=2.0, noise=1.0, noise_load=1024, smooth=2, chain=True, reset=False, step=0.05, spread=0.010),
    dict(gain=2.0, noise=1.0, noise_load=2000, smooth=5, chain=True, reset=False, step=0.05, spread=0.010),
    dict(gain=0.35, noise=1.0, noise_load=1774, smooth=2, chain=True, reset=True, step=0.05, spread=0.010,
         mixed=True),
    dict(gain=0.4, noise=1.0, noise_load=2000, smooth=0, chain=True, reset=False, step=0.05, spread=0.010),
)


def channel(rng):
    # a rotation with random phases, a little dispersion, band edges tapered
    angle = rng.uniform(-1.0, 1.0)
    rotation = np.array([[np.cos(angle), -np.sin(angle)], [np.sin(angle), np.cos(angle)]])
    base = rotation * np.exp(1j * rng.uniform(-np.pi, np.pi, size=(2, 1)))
    matrices = []
    for index in range(eng.BINS):
        offset = min(index, eng.BINS - index)
        taper = 1.0 if offset < 15 else 0.5 if offset == 16 else 0.02 if offset > 17 else 0.8
        spread = 0.15 * (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2)))
        matrices.append(taper * (base + spread))
    return matrices


def mixed_channel(rng, carrier):
    # 45-degree mixing with every part of equal size after the carrier's turn, a little
    # scattered, so that both entries of a column are large and the exponent's Gram bound
    # decides
    base = np.array([[1 + 1j, 1 - 1j], [1 + 1j, -1 + 1j]]) / 2 * np.exp(-2j * np.pi * carrier)
    return [base + 0.08 * (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) for _ in range(eng.BINS)]


def drift(rng, matrices):
    return [h + 0.02 * (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) for h in matrices]


def quantize(value):
    return (int(np.clip(np.floor(value.real + 0.5), -DATA_LIMIT - 1, DATA_LIMIT)),
            int(np.clip(np.floor(value.imag + 0.5), -DATA_LIMIT - 1, DATA_LIMIT)))


def pack_bin(x, y):
    word = 0
    for position, value in enumerate((x[0], x[1], y[0], y[1])):
        word |= to_unsigned(value, 14) << (14 * position)
    return word


def unit_vectors(rng, out_dir):
    # every phasor angle, and correlation sums for the vectoring CORDIC: count times one product
    phasors = []
    for phase in range(1 << 16):
        re, im = eng.phasor(phase)
        phasors.append("%09x" % ((to_unsigned(im, 18) << 18) | to_unsigned(re, 18)))
    sums = [((131071, 131071), 132), ((-131072, -131072), 132), ((-131072, 131071), 132), ((0, 0), 0),
            ((0, -1), 1), ((155, 0), 1), ((156, 0), 1), ((-156, 0), 1), ((0, 156), 1), ((0, -155), 1)]
    for _ in range(40):
        turn = rng.uniform(0.0, 2 * np.pi)
        magnitude = rng.uniform(150.0, 162.0)
        sums.append(((int(round(magnitude * np.cos(turn))), int(round(magnitude * np.sin(turn)))), 1))
    for _ in range(950):
        size = 1 << int(rng.integers(4, 18))
        product = (int(rng.integers(-size, size)), int(rng.integers(-size, size)))
        sums.append((product, int(rng.integers(1, 133))))
    angles = []
    for (re, im), count in sums:
        reference, magnitude = eng.angle(count * re, count * im)
        valid = magnitude >= eng.REFERENCE_THRESHOLD
        angles.append("%017x" % ((int(valid) << 64) | ((reference if valid else 0) << 48) | (count << 40)
                                 | (to_unsigned(im, 20) << 20) | to_unsigned(re, 20)))
    with open(os.path.join(out_dir, "phasors.hex"), "w") as handle:
        handle.write("// Generated by tb/unit/eng/gen.py.\n" + "\n".join(phasors) + "\n")
    with open(os.path.join(out_dir, "angles.hex"), "w") as handle:
        handle.write("// Generated by tb/unit/eng/gen.py.\n" + "\n".join(angles) + "\n")
    return len(sums)


def main(out_dir):
    rng = np.random.default_rng(int(os.environ.get("SEED", "1")))
    signs = pilot_signs()
    model = eng.Engine()
    matrices = channel(rng)
    carrier = rng.uniform(0.0, 1.0)
    update_lines = []
    pilot_lines = []
    expected_lines = []
    for update in UPDATES:
        if update["reset"]:
            model.reset()
            matrices = mixed_channel(rng, carrier + update["step"]) if update.get("mixed") else channel(rng)
        matrices = drift(rng, matrices)
        carrier += update["step"]
        windows = {}
        for window, cover, turn in (("a", 1, -update["spread"]), ("b", -1, update["spread"])):
            rotation = update["gain"] * np.exp(2j * np.pi * (carrier + turn))
            xs = []
            ys = []
            for index, h in enumerate(matrices):
                px = PILOT_AMPLITUDE * complex(*signs["x"][index])
                py = cover * PILOT_AMPLITUDE * complex(*signs["y"][index])
                noise = update["noise"] * (rng.normal(size=2) + 1j * rng.normal(size=2)) / np.sqrt(2)
                xs.append(quantize(rotation * (h[0, 0] * px + h[0, 1] * py) + noise[0]))
                ys.append(quantize(rotation * (h[1, 0] * px + h[1, 1] * py) + noise[1]))
            windows[window] = (xs, ys)
        coefficients, handover = model.update(windows["a"][0], windows["a"][1], windows["b"][0], windows["b"][1],
                                              update["chain"], update["noise_load"], update["smooth"])
        update_lines.append("%016x" % ((int(handover.frequency_valid) << 60) | (int(update["reset"]) << 56)
                                       | (int(update["chain"]) << 52) | (update["smooth"] << 48)
                                       | (to_unsigned(handover.frequency, 16) << 32)
                                       | (handover.reference << 16) | update["noise_load"]))
        for window in ("a", "b"):
            xs, ys = windows[window]
            pilot_lines += ["%016x" % pack_bin(x, y) for x, y in zip(xs, ys)]
        expected_lines += ["%032x" % eng.pack_coefficients(values) for values in coefficients]

    with open(os.path.join(out_dir, "updates.hex"), "w") as handle:
        handle.write("// Generated by tb/unit/eng/gen.py.\n" + "\n".join(update_lines) + "\n")
    with open(os.path.join(out_dir, "pilots.hex"), "w") as handle:
        handle.write("// Generated by tb/unit/eng/gen.py.\n" + "\n".join(pilot_lines) + "\n")
    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        handle.write("// Generated by tb/unit/eng/gen.py.\n" + "\n".join(expected_lines) + "\n")
    print(len(UPDATES), unit_vectors(rng, out_dir))


if __name__ == "__main__":
    main(sys.argv[1])
