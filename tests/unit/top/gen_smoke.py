#!/usr/bin/env python3
"""One subframe with one six-block QPSK user, the twiddle table, and the
record that the reference model expects for it."""

import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
FIRST_BLOCK = 20
BLOCKS = 6
SLOTS = ((7, 1, 3), (11, 0, 5))
GAIN = 110.0
CTRL = 0x000A0001
DET_THRESHOLD = 0x10000
SHARE_THRESHOLD = 0x80
SPLIT_BUDGET = 0x100


def twiddle_words():
    words = []
    for w in range(256):
        if w <= 64:
            n, k = 256, w
        elif w <= 186:
            n, k = 243, w - 65
        elif w <= 199:
            n, k = 25, w - 187
        else:
            words.append(0)
            continue
        c = math.floor(16384 * math.cos(2 * math.pi * k / n) + 0.5)
        s = math.floor(16384 * math.sin(2 * math.pi * k / n) + 0.5)
        words.append((c & 0xFFFF) | (s & 0xFFFF) << 16)
    return words


def zadoff_chu(size, group, sequence):
    n_zc = max(p for p in range(2, size) if all(p % d for d in range(2, int(p ** 0.5) + 1)))
    q_bar = n_zc * (group + 1) / 31
    q = math.floor(q_bar + 0.5) + sequence * (-1) ** math.floor(2 * q_bar)
    k = np.arange(size) % n_zc
    return np.exp(-1j * math.pi * q * k * (k + 1) / n_zc)


def subframe(rng):
    size = 12 * BLOCKS
    grid = rng.normal(0, 1.0, (14, 1200)) + 1j * rng.normal(0, 1.0, (14, 1200))
    n = np.arange(size)
    band = slice(12 * FIRST_BLOCK, 12 * FIRST_BLOCK + size)
    channel = GAIN * np.exp(1j * 0.7)
    for slot, (group, sequence, shift) in enumerate(SLOTS):
        pilot = zadoff_chu(size, group, sequence) * np.exp(2j * math.pi * shift * n / 12)
        grid[3 + 7 * slot, band] += channel * pilot
        for symbol in range(7 * slot, 7 * slot + 7):
            if symbol in (3, 10):
                continue
            bits = rng.integers(0, 2, (size, 2))
            qpsk = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)
            grid[symbol, band] += channel * np.fft.fft(qpsk) / math.sqrt(size)
    grid_i = np.clip(np.floor(grid.real + 0.5), -512, 511).astype(int)
    grid_q = np.clip(np.floor(grid.imag + 0.5), -512, 511).astype(int)
    return grid_i, grid_q


def expected_record(grid_i, grid_q):
    sys.path.insert(0, str(ROOT / "model"))
    import sfa_model
    settings = sfa_model.Settings(CTRL, DET_THRESHOLD, SHARE_THRESHOLD, SPLIT_BUDGET)
    records, _ = sfa_model.process_subframe(grid_i, grid_q, settings, 0)
    return [r.pack() for r in records]


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    grid_i, grid_q = subframe(np.random.default_rng(7))
    beats = []
    for symbol in range(14):
        for carrier in range(1200):
            word = (int(grid_i[symbol, carrier]) & 0x3FF) | (int(grid_q[symbol, carrier]) & 0x3FF) << 10
            word |= int(carrier == 0) << 20 | int(symbol == 0 and carrier == 0) << 21
            beats.append(f"{word:06x}")
    (folder / "beats.hex").write_text("\n".join(beats) + "\n")
    (folder / "twiddle.hex").write_text("".join(f"{w:08x}\n" for w in twiddle_words()))
    settings = [CTRL, DET_THRESHOLD, SHARE_THRESHOLD, SPLIT_BUDGET]
    (folder / "settings.hex").write_text("".join(f"{v:08x}\n" for v in settings))
    records = expected_record(grid_i, grid_q)
    (folder / "records.hex").write_text("".join(f"{w:016x}\n" for w in records))
    for w in records:
        print(f"model record {w:016x}")


if __name__ == "__main__":
    main()
