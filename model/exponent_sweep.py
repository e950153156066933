"""Coefficient precision of the engine model against a floating-point inverse, for random bins
and a local search around the worst of them."""

import argparse
import sys
from pathlib import Path

import numpy as np

MODEL_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

from leq import eng  # noqa: E402

CONDITION_LIMITS = (10, 100)
LOADS = (0, 0, 288, 1024, 1774, 2047)


def float_difference(h, noise_load):
    """Largest part difference in LSB against the floating-point inverse, the Gram condition, and
    whether the exact coefficients fit Q2.13."""
    coefficients = eng.invert(h, noise_load, eng.estimate_exponent(h, noise_load), False)
    matrix = np.array([[complex(*h[0]), complex(*h[1])], [complex(*h[2]), complex(*h[3])]]) / 2048
    gram = matrix.conj().T @ matrix + noise_load / 16384 * np.eye(2)
    exact = 8192 * np.linalg.inv(gram) @ matrix.conj().T
    got = np.array([[complex(*coefficients[0:2]), complex(*coefficients[2:4])],
                    [complex(*coefficients[4:6]), complex(*coefficients[6:8])]])
    difference = got - exact
    eigenvalues = np.linalg.eigvalsh(gram)
    in_range = np.abs(np.concatenate([exact.real.ravel(), exact.imag.ravel()])).max() < 32767
    return max(np.abs(difference.real).max(), np.abs(difference.imag).max()), eigenvalues[-1] / eigenvalues[0], in_range


def random_bin(rng, index):
    """A Gaussian, rotation or 45-degree mixed channel, largest part 2^6 to 2^13, and a noise load."""
    level = 2.0 ** rng.uniform(7, 13)
    if index % 3 == 0:
        matrix = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) / np.sqrt(2)
    elif index % 3 == 1:
        angle = rng.uniform(0, np.pi / 2)
        rotation = np.array([[np.cos(angle), -np.sin(angle)], [np.sin(angle), np.cos(angle)]])
        matrix = rotation * np.exp(1j * rng.uniform(-np.pi, np.pi, size=(2, 2)))
    else:
        matrix = np.array([[1 + 1j, 1 - 1j], [1 + 1j, -1 + 1j]]) / 2 \
            + 0.1 * (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2)))
    largest = np.abs(np.concatenate([matrix.real.ravel(), matrix.imag.ravel()])).max()
    matrix = matrix * level / largest * rng.uniform(0.5, 1.0)
    h = tuple((int(round(v.real)), int(round(v.imag))) for v in matrix.ravel())
    noise_load = int(rng.choice(LOADS + (int(rng.integers(0, 65536)),)))
    return h, noise_load


def sweep(seed, bins):
    rng = np.random.default_rng(seed)
    rows = []
    for index in range(bins):
        h, noise_load = random_bin(rng, index)
        difference, condition, in_range = float_difference(h, noise_load)
        if in_range:
            rows.append((difference, condition, h, noise_load))
    return rows


def climb(rng, h, steps):
    # single-part steps of up to 30 LSB that raise the difference, no load, condition below 10
    best, condition, in_range = float_difference(h, 0)
    if condition >= 10 or not in_range:
        return 0.0, h
    for _ in range(steps):
        parts = [list(value) for value in h]
        parts[rng.integers(0, 4)][rng.integers(0, 2)] += int(rng.integers(-30, 31))
        candidate = tuple(tuple(value) for value in parts)
        if max(abs(part) for value in candidate for part in value) > 8191:
            continue
        difference, condition, in_range = float_difference(candidate, 0)
        if condition < 10 and in_range and difference > best:
            h, best = candidate, difference
    return best, h


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--bins", type=int, default=100000)
    parser.add_argument("--starts", type=int, default=300)
    parser.add_argument("--steps", type=int, default=400)
    args = parser.parse_args(argv)

    rows = []
    for seed in range(1, args.seeds + 1):
        rows += sweep(seed, args.bins)
    for limit in CONDITION_LIMITS:
        selected = [row for row in rows if row[1] < limit]
        worst = max(selected, key=lambda row: row[0])
        mean = float(np.mean([row[0] for row in selected]))
        print(f"condition below {limit}: {len(selected)} bins, largest {worst[0]:.1f} LSB, mean {mean:.2f}, "
              f"at condition {worst[1]:.2f}, noise load {worst[3]}, h {worst[2]}")

    # local search from the worst sweep bins and from Gaussian starts
    rng = np.random.default_rng(0)
    starts = [row[2] for row in sorted(rows, key=lambda row: -row[0] if row[1] < 10 else 0)[:20]]
    for _ in range(args.starts):
        level = 2.0 ** rng.uniform(9, 12)
        matrix = rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))
        matrix = matrix * level / np.abs(np.concatenate([matrix.real.ravel(), matrix.imag.ravel()])).max()
        starts.append(tuple((int(round(v.real)), int(round(v.imag))) for v in matrix.ravel()))
    found = max((climb(rng, h, args.steps) for h in starts), key=lambda result: result[0])
    difference, condition, _ = float_difference(found[1], 0)
    print(f"local search, no load: largest {difference:.1f} LSB at condition {condition:.2f}, h {found[1]}")


if __name__ == "__main__":
    main()
