#!/usr/bin/env python3
"""Block-energy stimuli and expected runs for the allocation detector testbench."""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import gen_cases as stimulus  # noqa: E402
import sfa_model as model  # noqa: E402

PILOT_SYMBOLS = model.PILOT_SYMBOLS


def expected_runs(blocks, threshold, pucch):
    grid_i = np.zeros((model.SYMBOLS, model.SUBCARRIERS), dtype=np.int64)
    grid_q = np.zeros((model.SYMBOLS, model.SUBCARRIERS), dtype=np.int64)
    for s, symbol in enumerate(PILOT_SYMBOLS):
        for b in range(100):
            for p, (i, q) in enumerate(blocks[s][b]):
                grid_i[symbol, 12 * b + p] = i
                grid_q[symbol, 12 * b + p] = q
    settings = model.Settings(ctrl=pucch << 8, det_threshold=threshold)
    runs, _ = model.detect(grid_i, grid_q, settings)
    return runs


def grid_blocks(grid_i, grid_q):
    return [[[(int(grid_i[symbol, 12 * b + p]), int(grid_q[symbol, 12 * b + p])) for p in range(12)]
             for b in range(100)] for symbol in PILOT_SYMBOLS]


def flat_block(amplitude, rng, spread=0):
    elements = []
    for _ in range(12):
        i = max(-512, min(511, amplitude + rng.randint(-spread, spread)))
        q = max(-512, min(511, -amplitude + rng.randint(-spread, spread)))
        elements.append((i if rng.random() < 0.5 else -i if i > -512 else i, q))
    return elements


def random_case(rng):
    levels = [[0] * 100 for _ in range(2)]
    b = 0
    while b < 100:
        width = rng.choice([1, 1, 2, 3, 4, 5, 6, 7, 11, 13, 20, 40])
        kind = rng.choice(["gap", "both", "both", "slot0", "slot1"])
        level = rng.choice([40, 60, 90, 140, 200, 300, 450])
        for k in range(b, min(100, b + width)):
            levels[0][k] = level if kind in ("both", "slot0") else rng.randint(0, 20)
            levels[1][k] = level if kind in ("both", "slot1") else rng.randint(0, 20)
        b += width
    blocks = [[flat_block(levels[s][k], rng, spread=8) for k in range(100)] for s in range(2)]
    threshold = rng.choice([12 * 30 * 30, 12 * 50 * 50, 65536])
    pucch = rng.choice([0, 0, 1, 2, 5])
    return blocks, threshold, pucch


def edge_case(rng):
    # exact threshold, exact factor of two, a full band and cuts of 7 and 11
    blocks = [[[(0, 0)] * 12 for _ in range(100)] for _ in range(2)]
    for s in range(2):
        for k in range(0, 7):
            blocks[s][k] = [(10, 10)] * 12
        blocks[s][7] = [(10, 0)] * 12
        for k in range(8, 19):
            blocks[s][k] = [(-20, 0)] * 12
        blocks[s][19] = [(10, 0)] * 11 + [(9, 0)]
        for k in range(20, 26):
            blocks[s][k] = [(10, 10)] * 12
        for k in range(26, 30):
            blocks[s][k] = [(20, 0)] * 12
    threshold = 12 * 100
    for k in range(30, 100):
        blocks[0][k] = [(-512, -512)] * 12
        blocks[1][k] = [(511, -512)] * 12
    return blocks, threshold, 0


def full_band(rng):
    blocks = [[flat_block(300, rng, spread=20) for _ in range(100)] for _ in range(2)]
    return blocks, 65536, 0


def three_tap_case(seed):
    sub = stimulus.noisy_selective(np.random.default_rng(seed), check_records=False)
    grid_i, grid_q, _ = stimulus.build_grid(sub.users, sub.rng)
    return grid_blocks(grid_i, grid_q), sub.settings.det, 0


def levels_case(seed, sizes, snr_db=None):
    # alternating levels, every boundary a level step
    rng = np.random.default_rng(seed)
    while True:
        extra = {} if snr_db is None else {"snr_db": snr_db}
        users = stimulus.alternate(rng, sizes, **extra)
        grid_i, grid_q, _ = stimulus.build_grid(users, rng)
        blocks = grid_blocks(grid_i, grid_q)
        runs = expected_runs(blocks, stimulus.DET_THRESHOLD, 0)
        if [run[:2] for run in runs] == [(user.starts[0], user.blocks) for user in users]:
            return blocks, stimulus.DET_THRESHOLD, 0
        if snr_db is None:
            raise ValueError("a boundary at the workload's levels is not found")


def write_case(folder, name, blocks, threshold, pucch):
    words = ["0" * 60] * 1400
    for s, symbol in enumerate(PILOT_SYMBOLS):
        for b in range(100):
            value = 0
            for p, (i, q) in enumerate(blocks[s][b]):
                value |= (i & 0x3FF) << (20 * p)
                value |= (q & 0x3FF) << (20 * p + 10)
            words[symbol * 100 + b] = f"{value:060x}"
    runs = expected_runs(blocks, threshold, pucch)
    (folder / f"{name}.mem").write_text("\n".join(words) + "\n")
    lines = [f"{threshold:x} {pucch:x} {len(runs):x}"]
    lines += [f"{first:x} {size:x} {code:x}" for first, size, code in runs]
    (folder / f"{name}.exp").write_text("\n".join(lines) + "\n")
    return len(runs)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(2417)
    cases = [("edge", edge_case(rng)), ("full", full_band(rng))]
    cases += [(f"random{k}", random_case(rng)) for k in range(6)]
    cases += [("three_tap", three_tap_case(29)),
              ("workload_levels", levels_case(30, [1] * 100)),
              ("workload_sizes", levels_case(31, [25, 20, 15, 16, 24])),
              ("levels_20db", levels_case(32, [6] * 16, snr_db=20.0))]
    for name, (blocks, threshold, pucch) in cases:
        count = write_case(folder, name, blocks, threshold, pucch)
        print(f"{name}: {count} runs")
    (folder / "cases.txt").write_text("\n".join(name for name, _ in cases) + "\n")


if __name__ == "__main__":
    main()
