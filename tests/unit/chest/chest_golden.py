#!/usr/bin/env python3
"""Stimulus and expected results for the channel estimate testbench.

The arithmetic follows the specification, section Channel estimate and
equalization and section Hypothesis search (pilot pass), literally.  The
script writes one vector file for tb_chest.sv, for the layout "mixed" (nine
small allocations, some of them all zero, of amplitude one or at full scale)
or "wide" (one allocation of 100 blocks):

  buffer N            N lines "address word" (240-bit hex)
  pilot|data ...      a streaming command, then "points M" and M lines "i q"
  est ...             an estimate command, then "words W" and W lines "address word"
  corr ...            a correlation command, then "angle A_s C_I C_Q"
  end
"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "seqgen"))

from seqgen_golden import SIZES, base_sequence, phasor  # noqa: E402

OP = {"pilot": 0, "est0": 1, "corr": 2, "est1": 3, "data": 4}


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def shf(value, shift):
    return rnd(value, shift) if shift >= 0 else value << -shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def c12(t):
    theta = 2 * math.pi * t / 12
    return (math.floor(16384 * math.cos(theta) + 0.5),
            math.floor(16384 * math.sin(theta) + 0.5))


def pilot_pass(y, r, shift):
    out = []
    for yn, rn in zip(y, r):
        p = multiply(yn, conj(rn))
        out.append((sat(rnd(p[0], shift), 16), sat(rnd(p[1], shift), 16)))
    return out


def smoothed(y, r, cs):
    size = len(y)
    h = []
    for n in range(size):
        p = multiply(y[n], conj(r[n]))
        l = (sat(rnd(p[0], 10), 16), sat(rnd(p[1], 10), 16))
        q = multiply(l, c12((12 - (cs * n) % 12) % 12))
        h.append((rnd(q[0], 14), rnd(q[1], 14)))
    g = []
    for n in range(size):
        before = h[max(n - 1, 0)]
        after = h[min(n + 1, size - 1)]
        g.append(tuple(rnd(before[k] + 2 * h[n][k] + after[k], 2) for k in (0, 1)))
    return g


def fits(values, t):
    return all(-2048 <= rnd(v, t) <= 2047 for v in values)


def estimate_words(g):
    words = []
    for j in range((len(g) + 4) // 5):
        coefficients = []
        for n in range(5 * j, min(5 * j + 5, len(g))):
            d = g[n][0] ** 2 + g[n][1] ** 2
            f = (1 << 46) // d if d else 0
            coefficients.append((g[n][0] * f, -g[n][1] * f))
        values = [c for a in coefficients for c in a]
        t = 0
        while not fits(values, t):
            t += 1
        word = t << 120
        for i, a in enumerate(coefficients):
            word |= (rnd(a[0], t) & 0xFFF) << (24 * i)
            word |= (rnd(a[1], t) & 0xFFF) << (24 * i + 12)
        words.append(word)
    return words


def unpack(words, size):
    coefficients = []
    for n in range(size):
        word = words[n // 5]
        i = n % 5
        c_i = (word >> (24 * i)) & 0xFFF
        c_q = (word >> (24 * i + 12)) & 0xFFF
        c_i -= (c_i & 0x800) << 1
        c_q -= (c_q & 0x800) << 1
        coefficients.append(((c_i, c_q), (word >> 120) & 0x3F))
    return coefficients


STEP_ANGLES = [math.floor(2 ** 40 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(36)]


def cordic_angle(c_i, c_q):
    x, y = c_i, c_q
    for k in (32, 16, 8, 4, 2, 1):
        if all(-(1 << 46) <= v << k < 1 << 46 for v in (x, y)):
            x, y = x << k, y << k
    x, y, z = x >> 10, y >> 10, 0
    if c_i < 0:
        x, y, z = -x, -y, 1 << 39
    for i, step in enumerate(STEP_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return rnd(z % (1 << 40), 30) % 1024


def correlate(g1, words):
    total = [0, 0]
    for n, (c0, t0) in enumerate(unpack(words, len(g1))):
        p = multiply(g1[n], c0)
        for k in (0, 1):
            total[k] += shf(p[k], 34 - t0)
    if total == [0, 0]:
        return 0, total
    angle = cordic_angle(*total)
    return ((angle + 256) % 512) - 256, total


def data_pass(y, words, angle_s, symbol):
    reference = 3 if symbol < 7 else 10
    turn = (2 * angle_s * (symbol - reference) + 7) // 14
    rotation = phasor((1024 - turn) % 1024)
    out = []
    for yn, (c, t) in zip(y, unpack(words, len(y))):
        p = multiply(yn, c)
        x = (sat(shf(p[0], 30 - t), 16), sat(shf(p[1], 30 - t), 16))
        q = multiply(x, rotation)
        out.append((sat(rnd(q[0], 14), 16), sat(rnd(q[1], 14), 16)))
    return out


def check_rotation_arithmetic():
    """The RTL forms floor(z / 7) as (z * 2341) >> 14 with z = A_s d + 773."""
    for angle_s in range(-256, 256):
        for distance in (-3, -2, -1, 1, 2, 3):
            z = angle_s * distance + 773
            assert 0 <= z < 2048
            assert (z * 2341) >> 14 == z // 7
            assert (z // 7) - 110 == (2 * angle_s * distance + 7) // 14


class Subframe:
    def __init__(self, chooser):
        self.chooser = chooser
        self.grid = [[(0, 0)] * 1200 for _ in range(14)]

    def fill_random(self, symbol, first, count, amplitude):
        for n in range(count):
            self.grid[symbol][first + n] = (self.chooser.randint(-amplitude, amplitude),
                                            self.chooser.randint(-amplitude, amplitude))

    def fill_pilot(self, symbol, first, r, cs, gain, noise):
        for n, rn in enumerate(r):
            turn = 2 * math.pi * cs * n / 12 + 0.002 * n
            channel = (gain[0] * math.cos(turn) - gain[1] * math.sin(turn),
                       gain[0] * math.sin(turn) + gain[1] * math.cos(turn))
            value = ((channel[0] * rn[0] - channel[1] * rn[1]) / 16384,
                     (channel[0] * rn[1] + channel[1] * rn[0]) / 16384)
            self.grid[symbol][first + n] = tuple(
                sat(round(v + self.chooser.gauss(0, noise)), 10) for v in value)

    def elements(self, symbol, first, count):
        return self.grid[symbol][first:first + count]

    def words(self):
        lines = []
        for symbol in range(14):
            for block in range(100):
                word = 0
                for p in range(12):
                    i, q = self.grid[symbol][12 * block + p]
                    word |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * p)
                if word:
                    lines.append((symbol * 100 + block, word))
        return lines


def command(handle, op, block, z, u, v, cs, symbol, tag, shift):
    handle.write(f"{op} {OP[op]} {block} {z} {u} {v} {cs} {symbol} {tag} {shift}\n")


def write_points(handle, points):
    handle.write(f"points {len(points)}\n")
    for i, q in points:
        handle.write(f"{i} {q}\n")


def main(argv):
    output = argv[0]
    layout = argv[1] if len(argv) > 1 else "mixed"
    check_rotation_arithmetic()
    chooser = random.Random(3 if layout == "mixed" else 4)
    frame = Subframe(chooser)

    # allocations: (first block, size index, u, v, cs pair, kind)
    allocations = [(0, 33, 13, 1, (8, 3), "pilot")] if layout == "wide" else [
        (0, 0, 7, 0, (3, 5), "pilot"),
        (2, 1, 29, 0, (0, 11), "pilot"),
        (5, 2, 11, 0, (6, 1), "random"),
        (9, 4, 0, 0, (1, 4), "pilot"),
        (15, 5, 17, 1, (11, 2), "pilot"),
        (22, 15, 23, 1, (5, 9), "pilot"),
        (48, 0, 3, 0, (2, 2), "zero"),
        (50, 1, 4, 0, (7, 8), "tiny"),
        (53, 8, 12, 1, (4, 10), "loud"),
    ]
    plan = []
    for block, z, u, v, cs, kind in allocations:
        size = SIZES[z]["M"]
        first = 12 * block
        r = base_sequence(z, u, v)
        for slot, symbol in ((0, 3), (1, 10)):
            if kind == "pilot":
                gain = (chooser.uniform(-260, 260), chooser.uniform(-260, 260))
                frame.fill_pilot(symbol, first, r, cs[slot], gain, 6.0)
            elif kind == "random":
                frame.fill_random(symbol, first, size, 511)
            elif kind == "tiny":
                frame.fill_random(symbol, first, size, 1)
            elif kind == "loud":
                for n in range(size):
                    frame.grid[symbol][first + n] = (chooser.choice((-512, 511)),
                                                     chooser.choice((-512, 511)))
        for symbol in (0, 1, 2, 4, 5, 6, 7, 8, 9, 11, 12, 13):
            if kind != "zero":
                frame.fill_random(symbol, first, size, 511 if kind == "loud" else 300)
        plan.append((block, z, u, v, cs, kind, first, size, r))

    with open(output, "w") as handle:
        lines = frame.words()
        handle.write(f"buffer {len(lines)}\n")
        for address, word in lines:
            handle.write(f"{address} {word:060x}\n")
        for index, (block, z, u, v, cs, kind, first, size, r) in enumerate(plan):
            # pilot passes of both slots, the right hypothesis among others
            shift = 6 + (index % 8)
            for slot, symbol in ((0, 3), (1, 10)):
                for hypothesis in ((u, v), ((u + 1) % 30, 0)):
                    rh = base_sequence(z, hypothesis[0], hypothesis[1])
                    tag = (1 << 14) | (slot << 13) | ((2 * hypothesis[0] + hypothesis[1]) << 7)
                    command(handle, "pilot", block, z, hypothesis[0], hypothesis[1], 0, symbol,
                            tag, shift)
                    write_points(handle, pilot_pass(frame.elements(symbol, first, size), rh,
                                                    shift))
            # slot 0 estimate, correlation, slot 0 data, slot 1 estimate, slot 1 data
            g0 = smoothed(frame.elements(3, first, size), r, cs[0])
            words0 = estimate_words(g0)
            command(handle, "est0", block, z, u, v, cs[0], 3, 0, shift)
            handle.write(f"words {len(words0)}\n")
            for j, word in enumerate(words0):
                handle.write(f"{j} {word:032x}\n")
            g1 = smoothed(frame.elements(10, first, size), r, cs[1])
            angle_s, total = correlate(g1, words0)
            command(handle, "corr", block, z, u, v, cs[1], 10, 0, shift)
            handle.write(f"angle {angle_s} {total[0]} {total[1]}\n")
            for symbol in (0, 1, 2, 4, 5, 6):
                tag = (2 << 14) | (symbol << 3) | (4 if symbol == 6 else 0)
                command(handle, "data", block, z, u, v, cs[0], symbol, tag, shift)
                write_points(handle, data_pass(frame.elements(symbol, first, size), words0,
                                               angle_s, symbol))
            words1 = estimate_words(g1)
            command(handle, "est1", block, z, u, v, cs[1], 10, 0, shift)
            handle.write(f"words {len(words1)}\n")
            for j, word in enumerate(words1):
                handle.write(f"{j} {word:032x}\n")
            for symbol in (7, 8, 9, 11, 12, 13):
                tag = (2 << 14) | (1 << 13) | (symbol << 3) | (4 if symbol == 13 else 0)
                command(handle, "data", block, z, u, v, cs[1], symbol, tag, shift)
                write_points(handle, data_pass(frame.elements(symbol, first, size), words1,
                                               angle_s, symbol))
        handle.write("end\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
