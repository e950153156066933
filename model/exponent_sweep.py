"""Coefficient precision of the engine model against a floating-point inverse: a sweep of random
bins, and a local search (hill climbing over one bin's pilot words, no load) from random starts,
once from Gaussian starts and once held to bins that take the reduced exponent, for each
condition limit. The figures of Engine arithmetic, Precision come from a run with the defaults."""

import argparse
import multiprocessing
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


def reduced_exponent(h, noise_load):
    """Whether the column bound took the exponent one below the largest part's exponent."""
    spread = 0
    for value in h:
        for part in value:
            spread |= part if part >= 0 else ~part
    first = min(16 - spread.bit_length(), eng.noise_exponent(noise_load))
    return eng.estimate_exponent(h, noise_load) < first


def climb(rng, h, steps, limit, reduced):
    # single-part steps of up to 30 LSB that raise the difference, no load, condition below limit;
    # with reduced set, only through bins that take the reduced exponent
    best, condition, in_range = float_difference(h, 0)
    if condition >= limit or not in_range or (reduced and not reduced_exponent(h, 0)):
        return 0.0, h
    for _ in range(steps):
        parts = [list(value) for value in h]
        parts[rng.integers(0, 4)][rng.integers(0, 2)] += int(rng.integers(-30, 31))
        candidate = tuple(tuple(value) for value in parts)
        if max(abs(part) for value in candidate for part in value) > 8191:
            continue
        if reduced and not reduced_exponent(candidate, 0):
            continue
        difference, condition, in_range = float_difference(candidate, 0)
        if condition < limit and in_range and difference > best:
            h, best = candidate, difference
    return best, h


def gaussian_start(rng):
    level = 2.0 ** rng.uniform(9, 12)
    matrix = rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))
    matrix = matrix * level / np.abs(np.concatenate([matrix.real.ravel(), matrix.imag.ravel()])).max()
    return tuple((int(round(v.real)), int(round(v.imag))) for v in matrix.ravel())


def reduced_start(rng):
    # with no load a bin takes the reduced exponent when all four parts of a column lie in the
    # upper half of the largest part's range
    length = int(rng.integers(9, 13))
    parts = rng.integers(-(1 << (length - 1)), 1 << (length - 1), size=8)
    column = int(rng.integers(0, 2))
    for index in (2 * column, 2 * column + 1, 2 * column + 4, 2 * column + 5):
        parts[index] = int(rng.choice([-1, 1])) * int(rng.integers(1 << (length - 1), 1 << length))
    return tuple((int(parts[2 * k]), int(parts[2 * k + 1])) for k in range(4))


def search(task):
    """Climbs from random starts; returns (difference, condition, h, reduced) for each climb."""
    seed, starts, steps, limit, reduced = task
    rng = np.random.default_rng(seed)
    results = []
    for _ in range(starts):
        start = reduced_start(rng) if reduced else gaussian_start(rng)
        difference, h = climb(rng, start, steps, limit, reduced)
        if difference > 0:
            _, condition, _ = float_difference(h, 0)
            results.append((difference, condition, h, reduced_exponent(h, 0)))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--bins", type=int, default=100000)
    parser.add_argument("--starts", type=int, default=200, help="climbs per job and condition limit")
    parser.add_argument("--steps", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=14)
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

    # local search: hill climbing over one bin's pilot words, no load, from Gaussian starts and,
    # held to bins that take the reduced exponent, from starts that take it
    for limit, reduced in ((10, False), (100, False), (10, True), (100, True)):
        tasks = [(1000 * limit + 100 * reduced + job, args.starts, args.steps, limit, reduced)
                 for job in range(args.jobs)]
        with multiprocessing.Pool(args.jobs) as pool:
            climbs = [result for results in pool.map(search, tasks) for result in results]
        climbs.sort(key=lambda result: -result[0])
        difference, condition, h, found_reduced = climbs[0]
        held = ", held to the reduced exponent" if reduced else ""
        print(f"local search below condition {limit}{held}: {len(climbs)} climbs, largest {difference:.1f} LSB "
              f"at condition {condition:.2f}, {'reduced' if found_reduced else 'full'} exponent, h {h}")
        for floor in (15, 20, 25):
            above = [result for result in climbs if result[0] > floor]
            print(f"  climbs ending above {floor} LSB: {len(above)}, "
                  f"{sum(result[3] for result in above)} of them with the reduced exponent")
        print(f"  all climbs: {sum(result[3] for result in climbs)} of {len(climbs)} with the reduced exponent")


if __name__ == "__main__":
    main()
