#!/usr/bin/env python3
"""Expected base sequences and phasors for the sequence generator testbench.

Writes the vector file that tb_seqgen.sv reads: one line with the number of
cases, then per case a line "z u v M" and M lines "i q", then the 1,024
phasors of the lookup port.
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_rtl_tables import size_table  # noqa: E402
from ts36211_tables import phi  # noqa: E402

SIZES = size_table()


def phasor(angle):
    theta = 2 * math.pi * angle / 1024
    return (math.floor(16384 * math.cos(theta) + 0.5),
            math.floor(16384 * math.sin(theta) + 0.5))


def root_index(z, u, v):
    nzc = SIZES[z]["nzc"]
    twice = 2 * nzc * (u + 1)
    q = (twice + 31) // 62 + v * (1 - 2 * ((twice // 31) % 2))
    assert 0 < q < nzc, (z, u, v, q)
    return q


def sequence_angles(z, u, v):
    size = SIZES[z]
    if size["M"] in (12, 24):
        return [(128 * phi(size["M"], u, n)) % 1024 for n in range(size["M"])]
    nzc = size["nzc"]
    q = root_index(z, u, v)
    angles = []
    for n in range(size["M"]):
        k = n % nzc
        p = (q * k * (k + 1) // 2) % nzc
        angles.append((1024 - ((p * size["R"] + 2048) >> 12)) % 1024)
    return angles


def base_sequence(z, u, v):
    return [phasor(a) for a in sequence_angles(z, u, v)]


def cases(seed):
    chooser = random.Random(seed)
    chosen = []
    for z in range(len(SIZES)):
        groups = [0, 29, chooser.randrange(1, 29)]
        for u in groups:
            chosen.append((z, u, 0))
            if SIZES[z]["m"] >= 6:
                chosen.append((z, u, 1))
    # every group and sequence of one large size, and every root checked
    for z in range(len(SIZES)):
        for u in range(30):
            for v in (0, 1) if SIZES[z]["m"] >= 6 else (0,):
                if SIZES[z]["nzc"]:
                    root_index(z, u, v)
    return chosen


def main(argv):
    output = argv[0]
    seed = int(argv[1]) if len(argv) > 1 else 1
    chosen = cases(seed)
    with open(output, "w") as handle:
        handle.write(f"{len(chosen)}\n")
        for z, u, v in chosen:
            values = base_sequence(z, u, v)
            handle.write(f"{z} {u} {v} {len(values)}\n")
            for i, q in values:
                handle.write(f"{i} {q}\n")
        for angle in range(1024):
            i, q = phasor(angle)
            handle.write(f"{i} {q}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
