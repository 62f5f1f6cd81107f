#!/usr/bin/env python3
"""Smoothed estimates g(n) and the estimate words they give, for tb_coefficient.sv.

Each case is a line "g N" with N lines "g_i g_q", then "words W" and W lines
"address word".  The cases reach the corners of the coefficient arithmetic:
d = 0, |g| = 1 (exponent 36), the largest |h| that C12 rotation can give, and
groups that mix large and small exponents.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chest_golden import estimate_words  # noqa: E402

LIMIT = 44762


def corner_values():
    return [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (LIMIT, LIMIT),
            (-LIMIT, LIMIT), (LIMIT, -LIMIT), (-LIMIT, -LIMIT), (LIMIT, 0), (0, -LIMIT),
            (2, -3), (181, 0), (-32768, 32767), (46, 45)]


def main(argv):
    output = argv[0]
    chooser = random.Random(int(argv[1]) if len(argv) > 1 else 5)
    cases = [corner_values() + [(0, 0)] * 3]
    for length in (12, 24, 36, 60, 72, 120):
        values = []
        for _ in range(length):
            scale = chooser.choice((1, 4, 30, 600, 5000, LIMIT))
            values.append((chooser.randint(-scale, scale), chooser.randint(-scale, scale)))
        cases.append(values)
    with open(output, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for values in cases:
            handle.write(f"g {len(values)}\n")
            for g_i, g_q in values:
                handle.write(f"{g_i} {g_q}\n")
            words = estimate_words(values)
            handle.write(f"words {len(words)}\n")
            for j, word in enumerate(words):
                handle.write(f"{j} {word:032x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
