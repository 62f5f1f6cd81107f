#!/usr/bin/env python3
"""Correlations and their reduced angles A_s for tb_cordic.sv.

Lines "C_I C_Q A_s" follow a count line.  Beside random values of every
magnitude the cases hold the axes, the 48-bit extremes, and vectors placed
1e-5 angle steps to either side of a rounding boundary of A, to show the
margin that the CORDIC keeps from a wrong rounding.
"""

import math
import random
import sys

LIMIT = (1 << 47) - 1


def reduced_angle(c_i, c_q):
    if c_i == 0 and c_q == 0:
        return 0
    angle = math.floor(1024 * math.atan2(c_q, c_i) / (2 * math.pi) + 0.5) % 1024
    return ((angle + 256) % 512) - 256


def clamp(value):
    return max(-LIMIT - 1, min(LIMIT, value))


def main(argv):
    output = argv[0]
    chooser = random.Random(int(argv[1]) if len(argv) > 1 else 7)
    cases = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (-1, -1), (1, -1),
             (LIMIT, 0), (-LIMIT - 1, 0), (0, -LIMIT - 1), (LIMIT, LIMIT), (-LIMIT - 1, -LIMIT - 1),
             (LIMIT, -LIMIT - 1), (3, 7), (-5, 2), (1 << 30, -(1 << 30))]
    for _ in range(3000):
        bits = chooser.randint(1, 47)
        cases.append((chooser.randint(-(1 << bits), (1 << bits) - 1),
                      chooser.randint(-(1 << bits), (1 << bits) - 1)))
    for _ in range(400):
        boundary = chooser.randrange(1024) + 0.5
        for offset in (-1e-5, 1e-5):
            theta = 2 * math.pi * (boundary + offset) / 1024
            radius = 2.0 ** chooser.randint(30, 46)
            cases.append((clamp(round(radius * math.cos(theta))),
                          clamp(round(radius * math.sin(theta)))))
    with open(output, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for c_i, c_q in cases:
            handle.write(f"{c_i} {c_q} {reduced_angle(c_i, c_q)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
