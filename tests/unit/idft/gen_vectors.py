"""Stimulus and expected output of the IDFT unit testbench.

Writes twiddle.hex, input.hex and expect.hex into the given folder.  An input
word is {last, size, tag, q, i} and an expected word {last, size, tag, index,
q, i}, both as 64-bit hex.
"""
import argparse
import os
import random

import idft_golden as golden


def passes_check(rng):
    order = list(range(34))
    rng.shuffle(order)
    sizes = order + [0] * 6 + [33, 0, 26, 27, 1, 30, 30, 0, 33]
    passes = []
    for n, z in enumerate(sizes):
        total = golden.factors(z)[0]
        amplitude = rng.choice([300, 3000, 11600, 32767])
        points = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                  for _ in range(total)]
        if n % 7 == 3:
            points = [(32767, -32768)] * total
        passes.append((z, n, points))
    return passes


def passes_rate(rng, repeat):
    passes = []
    for z in range(34):
        total = golden.factors(z)[0]
        for r in range(repeat):
            points = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(total)]
            passes.append((z, 256 * z + r, points))
    return passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--mode', choices=['check', 'rate'], default='check')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random-table', action='store_true',
                        help='fill every twiddle word with random values')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    passes = passes_check(rng) if args.mode == 'check' else passes_rate(rng, 4)
    table = golden.twiddle_table()
    if args.random_table:
        table = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in table]
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, 'twiddle.hex'), 'w') as f:
        for c, s in table:
            f.write('%08x\n' % (((s & 0xffff) << 16) | (c & 0xffff)))
    with open(os.path.join(args.folder, 'input.hex'), 'w') as fin, \
            open(os.path.join(args.folder, 'expect.hex'), 'w') as fout:
        for z, tag, points in passes:
            total = len(points)
            for n, (i, q) in enumerate(points):
                last = 1 if n == total - 1 else 0
                word = (last << 54) | (z << 48) | ((tag & 0xffff) << 32) | ((q & 0xffff) << 16) | (i & 0xffff)
                fin.write('%016x\n' % word)
            for k, (i, q) in enumerate(golden.idft(points, z, table)):
                last = 1 if k == total - 1 else 0
                word = ((tag & 0xffff) << 64) | (z << 56) | (last << 48) | (k << 32) \
                    | ((q & 0xffff) << 16) | (i & 0xffff)
                fout.write('%020x\n' % word)
    with open(os.path.join(args.folder, 'count.txt'), 'w') as f:
        f.write('%d %d\n' % (sum(len(p[2]) for p in passes), len(passes)))


if __name__ == '__main__':
    main()
