#!/usr/bin/env python3
"""Block-energy stimuli and expected runs for the allocation detector testbench."""

import random
import sys
from pathlib import Path

SIZES = [1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36,
         40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96, 100]
PILOT_SYMBOLS = (3, 10)


def block_energy(elements):
    return sum(i * i + q * q for i, q in elements)


def expected_runs(energy, threshold, pucch):
    on = [[energy[s][b] > threshold and pucch <= b < 100 - pucch for b in range(100)]
          for s in range(2)]

    def block_class(b):
        return (on[0][b], on[1][b])

    def level_step(s, b):
        high = max(energy[s][b], energy[s][b - 1])
        low = min(energy[s][b], energy[s][b - 1])
        return high > 2 * low

    runs = []
    b = 0
    while b < 100:
        cls = block_class(b)
        if cls == (False, False):
            b += 1
            continue
        first = b
        b += 1
        while b < 100 and block_class(b) == cls \
                and not any(cls[s] and level_step(s, b) for s in range(2)):
            b += 1
        left = b - first
        code = {(True, True): 0, (True, False): 1, (False, True): 2}[cls]
        while left:
            piece = max(m for m in SIZES if m <= left)
            runs.append((first, piece, code))
            first += piece
            left -= piece
    return runs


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


def write_case(folder, name, blocks, threshold, pucch):
    words = ["0" * 60] * 1400
    for s, symbol in enumerate(PILOT_SYMBOLS):
        for b in range(100):
            value = 0
            for p, (i, q) in enumerate(blocks[s][b]):
                value |= (i & 0x3FF) << (20 * p)
                value |= (q & 0x3FF) << (20 * p + 10)
            words[symbol * 100 + b] = f"{value:060x}"
    energy = [[block_energy(blocks[s][b]) for b in range(100)] for s in range(2)]
    runs = expected_runs(energy, threshold, pucch)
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
    for name, (blocks, threshold, pucch) in cases:
        count = write_case(folder, name, blocks, threshold, pucch)
        print(f"{name}: {count} runs")


if __name__ == "__main__":
    main()
