#!/usr/bin/env python3
"""Correlations and their reduced angles A_s for tb_cordic.sv.

Lines "C_I C_Q A_s" follow a count line, and A_s comes from the reference
model's CORDIC.  Beside random values of every width up to 48 bits the cases
hold the axes, the 48-bit extremes, the edges of every normalization step, and
vectors placed from 1e-6 to 1e-13 turn to either side of every rounding
boundary of A at magnitudes from 2^20 to 2^47.  The count of vectors on which
the CORDIC and a rounded atan2 disagree goes to standard output.
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sfa_model as model  # noqa: E402

LIMIT = (1 << 47) - 1
OFFSETS = (1e-6, 1e-8, 1e-10, 1e-11, 1e-12, 1e-13)


def clamp(value):
    return max(-LIMIT - 1, min(LIMIT, value))


def golden(c_i, c_q):
    if c_i == 0 and c_q == 0:
        return 0
    return model.reduced_angle(model.cordic_turn(c_i, c_q))


def rounded_atan2(c_i, c_q):
    if c_i == 0 and c_q == 0:
        return 0
    a = math.floor(1024 * math.atan2(c_q, c_i) / (2 * math.pi) + 0.5) % 1024
    return ((a + 256) % 512) - 256


def fixed_cases():
    cases = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (-1, -1), (1, -1),
             (3, 7), (-5, 2), (1 << 30, -(1 << 30))]
    extremes = (LIMIT, -LIMIT - 1, LIMIT - 1, -LIMIT, 0, 1, -1)
    cases += [(a, b) for a in extremes for b in extremes]

    # both sides of every normalization limit, on each component
    for j in range(10, 48):
        for edge in ((1 << j) - 1, 1 << j, (1 << j) + 1, -(1 << j), -(1 << j) - 1, -(1 << j) + 1):
            edge = clamp(edge)
            for other in (0, 1, -1, edge // 3, -edge // 2, edge):
                cases += [(edge, other), (other, edge)]
    return cases


def random_cases(chooser, count):
    cases = []
    for _ in range(count):
        bits = chooser.randint(1, 48)
        cases.append((chooser.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1),
                      chooser.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)))
    return cases


def boundary_cases(chooser):
    cases = []
    for k in range(1024):
        for offset in OFFSETS:
            for sign in (-1, 1):
                theta = 2 * math.pi * ((k + 0.5) / 1024 + sign * offset)
                # 2^44 to 2^45 and 2^45 to 2^46 are the last two normalization steps
                for radius in (2.0 ** chooser.uniform(44, 45), 2.0 ** chooser.uniform(45, 46),
                               2.0 ** chooser.uniform(46, 47), 2.0 ** chooser.uniform(20, 44)):
                    cases.append((clamp(round(radius * math.cos(theta))), clamp(round(radius * math.sin(theta)))))
    return cases


def main(argv):
    output = argv[0]
    chooser = random.Random(int(argv[1]) if len(argv) > 1 else 7)
    cases = fixed_cases() + boundary_cases(chooser)
    cases += random_cases(chooser, max(0, 120000 - len(cases)))
    differ = 0
    with open(output, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for c_i, c_q in cases:
            angle = golden(c_i, c_q)
            differ += angle != rounded_atan2(c_i, c_q)
            handle.write(f"{c_i} {c_q} {angle}\n")
    print(f"{len(cases)} vectors, {differ} of them where a rounded atan2 gives another angle")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
