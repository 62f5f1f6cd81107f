#!/usr/bin/env python3
"""Classifier cases with the decision and EVM that the specification's
arithmetic gives.  The error energies are computed sample by sample, and the
decision is the reference model's rule.  Besides noisy records of each order
the cases hold, for every order and three sizes, a record whose E_Q lies just
below the limit T_Q and one at or just above it (within 2^21, against limits
of 2^35 and more), where that order's fit alone changes the decision."""

import math
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sfa_model as model  # noqa: E402

SIZES = [1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36,
         40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96, 100]
LEVELS = [2, 4, 8, 16]


def rint(value):
    return math.floor(value + 0.5)


def idft_shift(subcarriers):
    shift = 0
    for prime, stage_shift in ((2, 1), (3, 2), (5, 2)):
        while subcarriers % prime == 0:
            subcarriers //= prime
            shift += stage_shift
    return shift


def constants(size_index):
    subcarriers = 12 * SIZES[size_index]
    amplitude = math.sqrt(subcarriers) * 2.0 ** (12 - idft_shift(subcarriers))
    width = rint(512 * amplitude)
    spacing = [rint(512 * amplitude / math.sqrt(2 * (k * k - 1) / 3)) for k in LEVELS]
    return amplitude, width, spacing


def error_energy(samples, spacing, levels):
    total = 0
    for pair in samples:
        for value in pair:
            scaled = 512 * value
            level = sum(1 for j in range(1, levels) if scaled >= (2 * j - levels) * spacing)
            error = scaled - (2 * level - levels + 1) * spacing
            total += error * error
    return total


def limits(size_index):
    return model.fit_limits(12 * SIZES[size_index])


def expected(size_index, samples):
    _, width, spacing = constants(size_index)
    energies = [error_energy(samples, spacing[order], LEVELS[order]) for order in range(4)]
    best = model.decide(energies, limits(size_index))
    count = 12 * 12 * SIZES[size_index]
    evm = min(255, (4096 * energies[best]) // (count * width * width))
    return best, evm


def saturate(value):
    return max(-32768, min(32767, value))


def make_samples(rng, size_index, order, noise, scale, mode):
    amplitude, _, _ = constants(size_index)
    levels = LEVELS[order]
    sigma = math.sqrt(2 * (levels * levels - 1) / 3)
    count = 12 * 12 * SIZES[size_index]
    _, _, spacing = constants(size_index)
    boundaries = [-1, 0, 1]
    for other in range(1, 4):
        for multiple in range(2, LEVELS[other] - 1, 2):
            edge = multiple * spacing[other] // 512
            boundaries += [edge - 1, edge, edge + 1, -edge - 1, -edge, -edge + 1]
    samples = []
    for _ in range(count):
        if mode == "zero":
            samples.append((0, 0))
        elif mode == "full":
            samples.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])))
        elif mode == "boundary":
            samples.append((rng.choice(boundaries), rng.choice(boundaries)))
        elif mode == "uniform":
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        else:
            pair = []
            for _ in range(2):
                point = 2 * rng.randrange(levels) - levels + 1
                value = scale * amplitude * point / sigma + rng.gauss(0.0, noise * amplitude)
                pair.append(saturate(rint(value)))
            samples.append(tuple(pair))
    return samples


def near_limit(rng, size_index, order, below):
    """Points of the order whose values are moved, one at a time, until E of
    the order lies just below its limit, or at or just above it.  QPSK values
    move only to 256-QAM levels, so that the record fits 256-QAM and the
    QPSK limit decides between the two."""
    _, _, spacing = constants(size_index)
    levels = LEVELS[order]
    limit = limits(size_index)[order]
    samples = np.array(make_samples(rng, size_index, order, 0.0, 1.0, "points"), dtype=np.int64)
    squares = model.axis_error(512 * samples, levels, spacing[order]) ** 2
    energy = int(squares.sum())
    candidates = np.arange(-32768, 32768, dtype=np.int64)
    if order == 0:
        candidates = candidates[np.abs(model.axis_error(512 * candidates, LEVELS[3], spacing[3])) * 4 <= spacing[3]]
    candidate_squares = model.axis_error(512 * candidates, levels, spacing[order]) ** 2

    # fill up to just below the limit
    for slot in rng.sample(range(samples.size), samples.size):
        k, axis = divmod(slot, 2)
        totals = energy - int(squares[k, axis]) + candidate_squares
        fitting = np.flatnonzero(totals < limit)
        if fitting.size == 0:
            continue
        pick = int(fitting[np.argmax(totals[fitting])])
        samples[k, axis] = candidates[pick]
        squares[k, axis] = candidate_squares[pick]
        energy = int(totals[pick])
        if limit - energy < 64 * spacing[order]:
            break

    # the closest step over a few hundred values
    best = None
    for slot in rng.sample(range(samples.size), min(400, samples.size)):
        k, axis = divmod(slot, 2)
        gaps = energy - int(squares[k, axis]) + candidate_squares - limit
        side = np.flatnonzero((gaps < 0) if below else (gaps >= 0))
        if side.size == 0:
            continue
        pick = int(side[np.argmin(np.abs(gaps[side]))])
        if best is None or abs(int(gaps[pick])) < abs(best[0]):
            best = (int(gaps[pick]), k, axis, int(candidates[pick]))
    gap, k, axis, value = best
    samples[k, axis] = value
    return [tuple(int(v) for v in pair) for pair in samples], gap


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = random.Random(seed)
    cases = [(0, 0, 0.02, 1.0, "points"), (0, 3, 0.002, 1.0, "points"), (5, 1, 0.01, 1.0, "points"),
             (9, 2, 0.005, 1.0, "points"), (3, 3, 0.05, 1.0, "points"), (1, 0, 0.0, 1.0, "zero"),
             (0, 0, 0.0, 1.0, "full"), (2, 0, 0.0, 1.0, "uniform"), (4, 2, 0.2, 1.0, "points"),
             (6, 1, 0.03, 1.3, "points"), (7, 3, 0.0, 0.8, "points"), (33, 2, 0.004, 1.0, "points"),
             (0, 3, 0.0, 1.0, "boundary"), (8, 3, 0.0, 1.0, "boundary"), (33, 0, 0.0, 1.0, "full"),
             (17, 0, 0.0, 1.0, "full")]
    for _ in range(12):
        cases.append((rng.randrange(12), rng.randrange(4), rng.choice([0.0, 0.001, 0.01, 0.05, 0.3]),
                      rng.choice([1.0, 0.9, 1.1]), "points"))
    records = [(size_index, make_samples(rng, size_index, order, noise, scale, mode))
               for size_index, order, noise, scale, mode in cases]
    for size_index in (0, 5, 9):
        for order in range(4):
            for below in (True, False):
                samples, gap = near_limit(rng, size_index, order, below)
                print(f"near limit: size {size_index} order {order} E - T {gap}", file=sys.stderr)
                records.append((size_index, samples))
    for size_index, samples in records:
        best, evm = expected(size_index, samples)
        _, width, spacing = constants(size_index)
        print(f"case {size_index} {best} {evm} {len(samples)} {width} {' '.join(map(str, spacing))}")
        for i, q in samples:
            print(f"{i} {q}")
    print("end 0 0 0 0 0 0 0 0 0")


if __name__ == "__main__":
    main()
