import math
import os
import re
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ts36211_tables  # noqa: E402

SYMBOLS = 14
SUBCARRIERS = 1200
BLOCKS = 100
ELEMENTS = SYMBOLS * SUBCARRIERS
PILOT_SYMBOLS = (3, 10)
DATA_SYMBOLS = ((0, 1, 2, 4, 5, 6), (7, 8, 9, 11, 12, 13))
GROUPS = 30

VALID_BLOCKS = tuple(sorted(
    2 ** a * 3 ** b * 5 ** c
    for a in range(7) for b in range(5) for c in range(3)
    if 2 ** a * 3 ** b * 5 ** c <= BLOCKS))

ORDERS = (2, 4, 8, 16)
ORDER_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")

MASK32 = (1 << 32) - 1


# arithmetic operators

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def shf(v, s):
    s = np.asarray(s, dtype=np.int64)
    down = np.maximum(s, 0)
    half = np.where(down > 0, np.left_shift(np.int64(1), np.maximum(down - 1, 0)), 0)
    rounded = (v + half) >> down
    return np.where(s >= 0, rounded, v * np.left_shift(np.int64(1), np.maximum(-s, 0)))


def sat(v, b):
    low = -(1 << (b - 1))
    high = (1 << (b - 1)) - 1
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return min(max(v, low), high)


def rint(x):
    return int(math.floor(x + 0.5))


# tables

PHASOR_I = np.array([rint(16384 * math.cos(2 * math.pi * a / 1024)) for a in range(1024)], dtype=np.int64)
PHASOR_Q = np.array([rint(16384 * math.sin(2 * math.pi * a / 1024)) for a in range(1024)], dtype=np.int64)

C12_I = np.array([rint(16384 * math.cos(2 * math.pi * t / 12)) for t in range(12)], dtype=np.int64)
C12_Q = np.array([rint(16384 * math.sin(2 * math.pi * t / 12)) for t in range(12)], dtype=np.int64)


def is_prime(n):
    if n < 2:
        return False
    return all(n % d for d in range(2, int(math.isqrt(n)) + 1))


def zc_length(size):
    n = size - 1
    while not is_prime(n):
        n -= 1
    return n


def factors(size):
    n1 = 1
    while size % (n1 * 2) == 0:
        n1 *= 2
    n2 = 1
    while size % (n2 * 3) == 0:
        n2 *= 3
    n3 = size // (n1 * n2)
    return n1, n2, n3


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
        c = rint(16384 * math.cos(2 * math.pi * k / n)) & 0xFFFF
        s = rint(16384 * math.sin(2 * math.pi * k / n)) & 0xFFFF
        words.append((s << 16) | c)
    return words


def word_parts(word):
    c = word & 0xFFFF
    s = (word >> 16) & 0xFFFF
    if c & 0x8000:
        c -= 0x10000
    if s & 0x8000:
        s -= 0x10000
    return c, s


# idft

def radix_list(n, prime):
    if prime == 2:
        e = 0
        while 4 ** (e + 1) <= n and n % 4 ** (e + 1) == 0:
            e += 1
        radices = [4] * e
        if n == 2 * 4 ** e:
            radices.append(2)
        return radices
    radices = []
    while n > 1:
        radices.append(prime)
        n //= prime
    return radices


def stage_shift(radix):
    return 1 if radix == 2 else 2


def butterfly_constants(radix):
    ci = [rint(16384 * math.cos(2 * math.pi * i / radix)) for i in range(radix)]
    cq = [rint(16384 * math.sin(2 * math.pi * i / radix)) for i in range(radix)]
    return ci, cq


def twiddle_lookup(words, prime, span, exponent):
    if prime == 2:
        e = exponent * 256 // span
        quadrant = e // 64
        c, s = word_parts(words[e % 64])
        return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]
    if prime == 3:
        n, base = 243, 65
    else:
        n, base = 25, 187
    e = exponent * n // span
    if e <= (n - 1) // 2:
        return word_parts(words[base + e])
    c, s = word_parts(words[base + n - e])
    return c, -s


class IdftPlan:
    def __init__(self, size, words):
        self.size = size
        self.factors = factors(size)
        n1, n2, n3 = self.factors
        grid = np.indices((n1, n2, n3))
        self.input_index = ((grid[0] * (size // n1) + grid[1] * (size // n2) + grid[2] * (size // n3)) % size).reshape(-1)
        t = [pow(size // n, -1, n) if n > 1 else 1 for n in self.factors]
        output = (grid[0] * (size // n1) * t[0] + grid[1] * (size // n2) * t[1] + grid[2] * (size // n3) * t[2]) % size
        self.output_index = output.reshape(-1)
        self.axes = []
        self.total_shift = 0
        for n, prime in zip(self.factors, (2, 3, 5)):
            if n == 1:
                self.axes.append(None)
                continue
            radices = radix_list(n, prime)
            stages = []
            span = n
            for radix in radices:
                length = span // radix
                wi = np.ones((radix, length), dtype=np.int64) * 16384
                wq = np.zeros((radix, length), dtype=np.int64)
                apply = np.zeros((radix, length), dtype=bool)
                for q in range(radix):
                    for j in range(length):
                        if (j * q) % span:
                            wi[q, j], wq[q, j] = twiddle_lookup(words, prime, span, j * q)
                            apply[q, j] = True
                ci, cq = butterfly_constants(radix)
                stages.append((radix, length, span, stage_shift(radix), ci, cq, wi, wq, apply))
                self.total_shift += stage_shift(radix)
                span = length
            position = np.zeros(n, dtype=np.int64)
            for k in range(n):
                digits = []
                rest = k
                for radix in radices:
                    digits.append(rest % radix)
                    rest //= radix
                pos = 0
                scale = n
                for digit, radix in zip(digits, radices):
                    scale //= radix
                    pos += digit * scale
                position[k] = pos
            self.axes.append((stages, position))

    def transform_axis(self, vi, vq, stages, position):
        shape = vi.shape
        n = shape[-1]
        for radix, length, span, shift, ci, cq, wi, wq, apply in stages:
            groups = n // span
            xi = vi.reshape(shape[:-1] + (groups, radix, length))
            xq = vq.reshape(shape[:-1] + (groups, radix, length))
            yi = np.empty_like(xi)
            yq = np.empty_like(xq)
            for q in range(radix):
                acc_i = 0
                acc_q = 0
                for m in range(radix):
                    c_i = ci[(m * q) % radix]
                    c_q = cq[(m * q) % radix]
                    acc_i = acc_i + xi[..., m, :] * c_i - xq[..., m, :] * c_q
                    acc_q = acc_q + xi[..., m, :] * c_q + xq[..., m, :] * c_i
                bi = sat(rnd(acc_i, 14 + shift), 16)
                bq = sat(rnd(acc_q, 14 + shift), 16)
                ti = sat(rnd(bi * wi[q] - bq * wq[q], 14), 16)
                tq = sat(rnd(bi * wq[q] + bq * wi[q], 14), 16)
                yi[..., q, :] = np.where(apply[q], ti, bi)
                yq[..., q, :] = np.where(apply[q], tq, bq)
            vi = yi.reshape(shape)
            vq = yq.reshape(shape)
        return vi[..., position], vq[..., position]

    def run(self, xi, xq):
        xi = np.asarray(xi, dtype=np.int64)
        xq = np.asarray(xq, dtype=np.int64)
        batch = xi.shape[:-1]
        n1, n2, n3 = self.factors
        bi = xi[..., self.input_index].reshape(batch + (n1, n2, n3))
        bq = xq[..., self.input_index].reshape(batch + (n1, n2, n3))
        for axis, plan in zip((-3, -2, -1), self.axes):
            if plan is None:
                continue
            bi = np.moveaxis(bi, axis, -1)
            bq = np.moveaxis(bq, axis, -1)
            bi, bq = self.transform_axis(np.ascontiguousarray(bi), np.ascontiguousarray(bq), *plan)
            bi = np.moveaxis(bi, -1, axis)
            bq = np.moveaxis(bq, -1, axis)
        out_i = np.empty(batch + (self.size,), dtype=np.int64)
        out_q = np.empty(batch + (self.size,), dtype=np.int64)
        out_i[..., self.output_index] = bi.reshape(batch + (self.size,))
        out_q[..., self.output_index] = bq.reshape(batch + (self.size,))
        return out_i, out_q


_plans = {}
_plan_words = None


def set_twiddle_table(words):
    global _plan_words
    _plan_words = list(words)
    _plans.clear()


def idft_plan(size):
    if _plan_words is None:
        set_twiddle_table(twiddle_words())
    if size not in _plans:
        _plans[size] = IdftPlan(size, _plan_words)
    return _plans[size]


def idft(xi, xq):
    return idft_plan(np.shape(xi)[-1]).run(xi, xq)


# base sequences

def zc_root(n_zc, group, sequence):
    q = (2 * n_zc * (group + 1) + 31) // 62
    q += sequence * (1 - 2 * ((2 * n_zc * (group + 1) // 31) % 2))
    return q


def base_angles(size, group, sequence):
    if size in (12, 24):
        if sequence != 0:
            raise ValueError("v = 1 needs six blocks or more")
        table = ts36211_tables.PHI_12 if size == 12 else ts36211_tables.PHI_24
        return np.array([(128 * p) % 1024 for p in table[group]], dtype=np.int64)
    if sequence == 1 and size < 72:
        raise ValueError("v = 1 needs six blocks or more")
    n_zc = zc_length(size)
    q = zc_root(n_zc, group, sequence)
    r_scale = rint(2 ** 22 / n_zc)
    angles = np.empty(size, dtype=np.int64)
    p = 0
    for n in range(size):
        k = n % n_zc
        if k == 0:
            p = 0
        angles[n] = (1024 - ((p * r_scale + 2048) >> 12)) % 1024
        p = (p + q * (k + 1)) % n_zc
    return angles


_sequences = {}


def base_sequence(size, group, sequence):
    key = (size, group, sequence)
    if key not in _sequences:
        a = base_angles(size, group, sequence)
        _sequences[key] = (PHASOR_I[a], PHASOR_Q[a])
    return _sequences[key]


def hypotheses(blocks):
    if blocks >= 6:
        return list(range(2 * GROUPS))
    return list(range(0, 2 * GROUPS, 2))


_hypothesis_tables = {}


def hypothesis_table(size):
    if size not in _hypothesis_tables:
        rows = [base_sequence(size, h // 2, h % 2) for h in hypotheses(size // 12)]
        _hypothesis_tables[size] = (np.stack([r[0] for r in rows]), np.stack([r[1] for r in rows]))
    return _hypothesis_tables[size]


# settings

@dataclass
class Settings:
    ctrl: int = 0x000A0000
    det_threshold: int = 0x00010000
    share_threshold: int = 0xFD
    split_budget: int = 0x100

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def joint(self):
        return (self.ctrl >> 1) & 1

    @property
    def pucch_blocks(self):
        return (self.ctrl >> 8) & 0xF

    @property
    def pilot_shift(self):
        return min(max((self.ctrl >> 16) & 0xF, 6), 13)

    @property
    def det(self):
        return self.det_threshold & 0x7FFFFF

    @property
    def share(self):
        return self.share_threshold & 0xFF

    @property
    def budget(self):
        return self.split_budget & 0xFFFF


# allocation detection

def element_energy(grid_i, grid_q, symbol):
    return grid_i[symbol] ** 2 + grid_q[symbol] ** 2


def block_energy(grid_i, grid_q, symbol):
    return element_energy(grid_i, grid_q, symbol).reshape(BLOCKS, 12).sum(axis=1)


def block_roughness(element):
    # sum of |e(n+1) - e(n)| over the eleven neighbouring pairs inside each block
    e = element.reshape(BLOCKS, 12).astype(np.int64)
    return np.abs(np.diff(e, axis=1)).sum(axis=1)


def level_step(energy, element, roughness, b):
    # block energies apart by more than a factor of 2, and the elements either
    # side of the boundary apart by more than half the mean element energy and
    # by more than five times the mean neighbour difference inside both blocks
    hi = max(energy[b], energy[b - 1])
    lo = min(energy[b], energy[b - 1])
    jump = abs(int(element[12 * b]) - int(element[12 * b - 1]))
    return (hi > 2 * lo and 48 * jump > energy[b] + energy[b - 1]
            and 22 * jump > 5 * (int(roughness[b]) + int(roughness[b - 1])))


def cut_sizes(n):
    pieces = []
    while n > 0:
        k = max(v for v in VALID_BLOCKS if v <= n)
        pieces.append(k)
        n -= k
    return pieces


TWO_SLOT, SLOT0_ONLY, SLOT1_ONLY = 0, 1, 2


def detect(grid_i, grid_q, settings):
    energy = [block_energy(grid_i, grid_q, s) for s in PILOT_SYMBOLS]
    element = [element_energy(grid_i, grid_q, s) for s in PILOT_SYMBOLS]
    roughness = [block_roughness(e) for e in element]
    p = settings.pucch_blocks
    on = [[energy[s][b] > settings.det and p <= b < BLOCKS - p for b in range(BLOCKS)] for s in range(2)]
    kind = []
    for b in range(BLOCKS):
        if on[0][b] and on[1][b]:
            kind.append(TWO_SLOT)
        elif on[0][b]:
            kind.append(SLOT0_ONLY)
        elif on[1][b]:
            kind.append(SLOT1_ONLY)
        else:
            kind.append(None)
    runs = []
    b = 0
    while b < BLOCKS:
        if kind[b] is None:
            b += 1
            continue
        end = b
        while end + 1 < BLOCKS and kind[end + 1] == kind[b]:
            end += 1
        slots = {TWO_SLOT: (0, 1), SLOT0_ONLY: (0,), SLOT1_ONLY: (1,)}[kind[b]]
        segment = b
        for c in range(b + 1, end + 2):
            step = c > end
            if not step:
                step = any(level_step(energy[s], element[s], roughness[s], c) for s in slots)
            if step:
                runs.append((segment, c - segment, kind[b]))
                segment = c
        b = end + 1
    return runs, energy


# hypothesis search

@dataclass
class SlotResult:
    group: int = 0
    sequence: int = 0
    shift: int = 0
    share: int = 0
    metrics: object = None


def pilot_metrics(y_i, y_q, blocks, pilot_shift):
    size = 12 * blocks
    r_i, r_q = hypothesis_table(size)
    x_i = sat(rnd(y_i * r_i + y_q * r_q, pilot_shift), 16)
    x_q = sat(rnd(y_q * r_i - y_i * r_q, pilot_shift), 16)
    z_i, z_q = idft(x_i, x_q)
    e = z_i * z_i + z_q * z_q
    return e.reshape(e.shape[0], 12, blocks).sum(axis=2)


def peak_search(metrics, blocks):
    hyps = hypotheses(blocks)
    flat = metrics.reshape(-1)
    best = int(np.argmax(flat))
    row = best // 12
    window = best % 12
    total = int(metrics[row].sum())
    peak = int(metrics[row, window])
    share = 0 if total == 0 else min(255, (256 * peak) // total)
    h = hyps[row]
    return SlotResult(h // 2, h % 2, (12 - window) % 12, share, metrics)


def search(grid_i, grid_q, first, blocks, slots, settings):
    lo = 12 * first
    hi = lo + 12 * blocks
    ps = settings.pilot_shift
    if len(slots) == 2 and settings.joint:
        m0 = pilot_metrics(grid_i[3, lo:hi], grid_q[3, lo:hi], blocks, ps) & MASK32
        m1 = pilot_metrics(grid_i[10, lo:hi], grid_q[10, lo:hi], blocks, ps)
        joint = peak_search((m0 + m1) & MASK32, blocks)
        return {0: joint, 1: joint}
    result = {}
    for s in slots:
        symbol = PILOT_SYMBOLS[s]
        metrics = pilot_metrics(grid_i[symbol, lo:hi], grid_q[symbol, lo:hi], blocks, ps) & MASK32
        result[s] = peak_search(metrics, blocks)
    return result


def search_costs():
    # the split budget's cost of a prefix search by size, as the RTL's package lists it
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "sfa_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    table = text[text.index("SEARCH_COST ["):]
    table = table[table.index("'{") + 2:table.index("};")]
    costs = [int(v) for v in re.findall(r"'d(\d+)", table)]
    return dict(zip(VALID_BLOCKS, costs))


SEARCH_COST = search_costs()


# channel estimate, correction and equalization

def estimate(y_i, y_q, result, size):
    r_i, r_q = base_sequence(size, result.group, result.sequence)
    l_i = sat(rnd(y_i * r_i + y_q * r_q, 10), 16)
    l_q = sat(rnd(y_q * r_i - y_i * r_q, 10), 16)
    n = np.arange(size)
    t = (12 - (result.shift * n) % 12) % 12
    h_i = rnd(l_i * C12_I[t] - l_q * C12_Q[t], 14)
    h_q = rnd(l_i * C12_Q[t] + l_q * C12_I[t], 14)
    left_i = np.concatenate(([h_i[0]], h_i[:-1]))
    left_q = np.concatenate(([h_q[0]], h_q[:-1]))
    right_i = np.concatenate((h_i[1:], [h_i[-1]]))
    right_q = np.concatenate((h_q[1:], [h_q[-1]]))
    g_i = rnd(left_i + 2 * h_i + right_i, 2)
    g_q = rnd(left_q + 2 * h_q + right_q, 2)
    return g_i, g_q


def coefficients(g_i, g_q):
    size = len(g_i)
    d = g_i * g_i + g_q * g_q
    f = np.where(d > 0, (np.int64(1) << 46) // np.maximum(d, 1), 0)
    a_i = g_i * f
    a_q = -g_q * f
    words = (size + 4) // 5
    pad = words * 5 - size
    a_i = np.concatenate((a_i, np.zeros(pad, dtype=np.int64))).reshape(words, 5)
    a_q = np.concatenate((a_q, np.zeros(pad, dtype=np.int64))).reshape(words, 5)
    exponent = np.full(words, -1, dtype=np.int64)
    for t in range(64):
        m_i = rnd(a_i, t)
        m_q = rnd(a_q, t)
        fits = ((m_i >= -2048) & (m_i <= 2047) & (m_q >= -2048) & (m_q <= 2047)).all(axis=1)
        exponent = np.where((exponent < 0) & fits, t, exponent)
    if (exponent < 0).any():
        raise ValueError("coefficient exponent out of range")
    half = np.where(exponent > 0, np.left_shift(np.int64(1), np.maximum(exponent - 1, 0)), 0)[:, None]
    c_i = ((a_i + half) >> exponent[:, None]).reshape(-1)[:size]
    c_q = ((a_q + half) >> exponent[:, None]).reshape(-1)[:size]
    t = np.repeat(exponent, 5)[:size]
    return c_i, c_q, t


def memory_words(c_i, c_q, t):
    size = len(c_i)
    words = []
    for j in range((size + 4) // 5):
        word = int(t[5 * j]) << 120
        for i in range(5):
            n = 5 * j + i
            if n < size:
                word |= (int(c_i[n]) & 0xFFF) << (24 * i)
                word |= (int(c_q[n]) & 0xFFF) << (24 * i + 12)
        words.append(word)
    return words


CORDIC_STEPS = 36
CORDIC_ATAN = tuple(rint(2 ** 40 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS))


def cordic_normalize(c_i, c_q):
    x, y = c_i, c_q
    limit = 1 << 46
    for k in (32, 16, 8, 4, 2, 1):
        if -limit <= x << k < limit and -limit <= y << k < limit:
            x <<= k
            y <<= k
    return x, y


def cordic_vector(x, y, left_half):
    x >>= 10
    y >>= 10
    z = 0
    if left_half:
        x, y, z = -x, -y, 1 << 39
    for i in range(CORDIC_STEPS):
        dx = y >> i
        dy = x >> i
        if y >= 0:
            x, y, z = x + dx, y - dy, z + CORDIC_ATAN[i]
        else:
            x, y, z = x - dx, y + dy, z - CORDIC_ATAN[i]
    return z % (1 << 40)


def cordic_turn(c_i, c_q):
    x, y = cordic_normalize(c_i, c_q)
    return cordic_vector(x, y, c_i < 0)


def reduced_angle(turn):
    a = rnd(turn, 30) % 1024
    return ((a + 256) % 512) - 256


def correlation_angle(g1_i, g1_q, c0_i, c0_q, t0):
    p_i = g1_i * c0_i - g1_q * c0_q
    p_q = g1_i * c0_q + g1_q * c0_i
    s = 34 - t0
    c_i = int(shf(p_i, s).sum())
    c_q = int(shf(p_q, s).sum())
    if c_i == 0 and c_q == 0:
        return 0, 0, 0
    return reduced_angle(cordic_turn(c_i, c_q)), c_i, c_q


def symbol_rotation(angle, symbol, slot):
    return (2 * angle * (symbol - PILOT_SYMBOLS[slot]) + 7) // 14


def equalize(y_i, y_q, c_i, c_q, t, rotation):
    s = 30 - t
    x_i = sat(shf(y_i * c_i - y_q * c_q, s), 16)
    x_q = sat(shf(y_i * c_q + y_q * c_i, s), 16)
    a = (1024 - rotation) % 1024
    p_i = PHASOR_I[a]
    p_q = PHASOR_Q[a]
    z_i = sat(rnd(x_i * p_i - x_q * p_q, 14), 16)
    z_q = sat(rnd(x_i * p_q + x_q * p_i, 14), 16)
    return z_i, z_q


# classifier

def nominal(size):
    plan = idft_plan(size)
    amplitude = math.sqrt(size) * 2.0 ** (12 - plan.total_shift)
    weight = rint(512 * amplitude)
    deltas = [rint(512 * amplitude / math.sqrt(2 * (k * k - 1) / 3)) for k in ORDERS]
    return weight, deltas


def axis_error(x, levels, delta):
    i = np.zeros(x.shape, dtype=np.int64)
    for j in range(1, levels):
        i += (x >= (2 * j - levels) * delta)
    return x - (2 * i - levels + 1) * delta


# fit fractions in sixteenths of the evenly spread error: g for QPSK, f for the others
FIT_SIXTEENTHS = (8, 15, 13, 12)


def fit_limits(size):
    _, deltas = nominal(size)
    blocks = size // 12
    return [6 * sixteenths * blocks * delta * delta for sixteenths, delta in zip(FIT_SIXTEENTHS, deltas)]


def decide(energies, limits):
    fits = [e < t for e, t in zip(energies, limits)]
    if fits[0]:
        return 0
    return max((o for o in range(1, len(ORDERS)) if fits[o]), default=0)


def classify(d_i, d_q, size):
    weight, deltas = nominal(size)
    x_i = 512 * np.asarray(d_i, dtype=np.int64)
    x_q = 512 * np.asarray(d_q, dtype=np.int64)
    energies = []
    for levels, delta in zip(ORDERS, deltas):
        e_i = axis_error(x_i, levels, delta)
        e_q = axis_error(x_q, levels, delta)
        rows = (e_i * e_i).reshape(-1, size).sum(axis=1) + (e_q * e_q).reshape(-1, size).sum(axis=1)
        energies.append(sum(int(v) for v in rows))
    order = decide(energies, fit_limits(size))
    samples = x_i.size
    evm = min(255, (4096 * energies[order]) // (samples * weight * weight))
    return order, evm, energies


# records

@dataclass
class Record:
    start: int = 0
    blocks: int = 0
    u0: int = 0
    v0: int = 0
    cs0: int = 0
    u1: int = 0
    v1: int = 0
    cs1: int = 0
    modulation: int = 0
    evm: int = 0
    share: int = 0
    single: int = 0
    slot: int = 0
    unconfirmed: int = 0
    joint: int = 0
    subframe: int = 0
    last: int = 0
    detail: dict = field(default_factory=dict, repr=False, compare=False)

    def pack(self):
        word = self.start & 0x7F
        word |= (self.blocks & 0x7F) << 7
        word |= (self.u0 & 0x1F) << 14
        word |= (self.v0 & 1) << 19
        word |= (self.cs0 & 0xF) << 20
        word |= (self.u1 & 0x1F) << 24
        word |= (self.v1 & 1) << 29
        word |= (self.cs1 & 0xF) << 30
        word |= (self.modulation & 3) << 34
        word |= (self.evm & 0xFF) << 36
        word |= (self.share & 0xFF) << 44
        word |= (self.single & 1) << 52
        word |= (self.slot & 1) << 53
        word |= (self.unconfirmed & 1) << 54
        word |= (self.joint & 1) << 55
        word |= (self.subframe & 0xF) << 56
        word |= (self.last & 1) << 60
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            start=word & 0x7F, blocks=(word >> 7) & 0x7F,
            u0=(word >> 14) & 0x1F, v0=(word >> 19) & 1, cs0=(word >> 20) & 0xF,
            u1=(word >> 24) & 0x1F, v1=(word >> 29) & 1, cs1=(word >> 30) & 0xF,
            modulation=(word >> 34) & 3, evm=(word >> 36) & 0xFF, share=(word >> 44) & 0xFF,
            single=(word >> 52) & 1, slot=(word >> 53) & 1, unconfirmed=(word >> 54) & 1,
            joint=(word >> 55) & 1, subframe=(word >> 56) & 0xF, last=(word >> 60) & 1)


# subframe processing

def equalize_and_classify(grid_i, grid_q, first, blocks, result):
    size = 12 * blocks
    lo = 12 * first
    hi = lo + size
    coeff = []
    g = []
    for s in (0, 1):
        symbol = PILOT_SYMBOLS[s]
        g_i, g_q = estimate(grid_i[symbol, lo:hi], grid_q[symbol, lo:hi], result[s], size)
        g.append((g_i, g_q))
        coeff.append(coefficients(g_i, g_q))
    c0_i, c0_q, t0 = coeff[0]
    angle, corr_i, corr_q = correlation_angle(g[1][0], g[1][1], c0_i, c0_q, t0)
    z_i = []
    z_q = []
    for s in (0, 1):
        c_i, c_q, t = coeff[s]
        for symbol in DATA_SYMBOLS[s]:
            rotation = symbol_rotation(angle, symbol, s)
            x_i, x_q = equalize(grid_i[symbol, lo:hi], grid_q[symbol, lo:hi], c_i, c_q, t, rotation)
            z_i.append(x_i)
            z_q.append(x_q)
    d_i, d_q = idft(np.stack(z_i), np.stack(z_q))
    order, evm, energies = classify(d_i, d_q, size)
    detail = {"angle": angle, "correlation": (corr_i, corr_q), "energies": energies,
              "estimate_words": [memory_words(*coeff[0]), memory_words(*coeff[1])]}
    return order, evm, detail


class SubframeProcessor:
    def __init__(self, settings):
        self.settings = settings
        self.spent = 0
        self.prefix_searches = 0
        self.budget_stopped = False

    def fits(self, blocks):
        return self.spent + SEARCH_COST[blocks] <= self.settings.budget

    def confirmed(self, result, slots):
        share = min(result[s].share for s in slots)
        return share >= self.settings.share, share

    def record(self, first, blocks, result, confirmed_flag, grid_i, grid_q, slots):
        rec = Record(start=first, blocks=blocks)
        share = min(result[s].share for s in slots)
        rec.share = share
        rec.unconfirmed = 0 if confirmed_flag else 1
        if len(slots) == 2:
            rec.u0, rec.v0, rec.cs0 = result[0].group, result[0].sequence, result[0].shift
            rec.u1, rec.v1, rec.cs1 = result[1].group, result[1].sequence, result[1].shift
            rec.joint = self.settings.joint
            rec.modulation, rec.evm, rec.detail = equalize_and_classify(grid_i, grid_q, first, blocks, result)
        else:
            s = slots[0]
            rec.single = 1
            rec.slot = s
            if s == 0:
                rec.u0, rec.v0, rec.cs0 = result[0].group, result[0].sequence, result[0].shift
            else:
                rec.u1, rec.v1, rec.cs1 = result[1].group, result[1].sequence, result[1].shift
        rec.detail["shares"] = {s: result[s].share for s in slots}
        return rec

    def split_run(self, grid_i, grid_q, first, blocks):
        slots = (0, 1)
        records = []
        while blocks > 0:
            size = cut_sizes(blocks)[0]
            result = search(grid_i, grid_q, first, size, slots, self.settings)
            ok, _ = self.confirmed(result, slots)
            if ok:
                records.append(self.record(first, size, result, True, grid_i, grid_q, slots))
                first += size
                blocks -= size
                continue
            found = None
            for k in sorted((v for v in VALID_BLOCKS if v < size), reverse=True):
                if not self.fits(k):
                    self.budget_stopped = True
                    break
                self.prefix_searches += 1
                self.spent += SEARCH_COST[k]
                prefix = search(grid_i, grid_q, first, k, slots, self.settings)
                if self.confirmed(prefix, slots)[0]:
                    found = (k, prefix)
                    break
            if found is None:
                records.append(self.record(first, size, result, False, grid_i, grid_q, slots))
                first += size
                blocks -= size
                continue
            k, prefix = found
            records.append(self.record(first, k, prefix, True, grid_i, grid_q, slots))
            first += k
            blocks -= k
        return records

    def process(self, grid_i, grid_q):
        grid_i = np.asarray(grid_i, dtype=np.int64)
        grid_q = np.asarray(grid_q, dtype=np.int64)
        runs, energy = detect(grid_i, grid_q, self.settings)
        records = []
        for first, blocks, kind in runs:
            if kind == TWO_SLOT:
                records.extend(self.split_run(grid_i, grid_q, first, blocks))
            else:
                slot = 0 if kind == SLOT0_ONLY else 1
                for size in cut_sizes(blocks):
                    result = search(grid_i, grid_q, first, size, (slot,), self.settings)
                    ok, _ = self.confirmed(result, (slot,))
                    records.append(self.record(first, size, result, ok, grid_i, grid_q, (slot,)))
                    first += size
        if not records:
            records.append(Record())
        records[-1].last = 1
        self.records = records
        self.runs = runs
        self.energy = energy
        return records


def process_subframe(grid_i, grid_q, settings, subframe=0):
    processor = SubframeProcessor(settings)
    records = processor.process(grid_i, grid_q)
    for rec in records:
        rec.subframe = subframe & 0xF
    return records, processor


# capture

@dataclass
class Beat:
    subframe_start: int
    symbol_start: int
    i: int
    q: int

    def word(self):
        return (self.subframe_start << 21) | (self.symbol_start << 20) | ((self.q & 0x3FF) << 10) | (self.i & 0x3FF)

    @classmethod
    def from_word(cls, word):
        i = word & 0x3FF
        q = (word >> 10) & 0x3FF
        if i & 0x200:
            i -= 0x400
        if q & 0x200:
            q -= 0x400
        return cls((word >> 21) & 1, (word >> 20) & 1, i, q)


@dataclass
class Counts:
    overrun: int = 0
    frame_error: int = 0
    subframes: int = 0
    records: int = 0

    def bump(self, name, n=1):
        setattr(self, name, min(0xFFFF, getattr(self, name) + n))


# Buffer release is not timed here. At a subframe start from beat hold_until
# on, every completed subframe but the newest has been processed, and before
# hold_until none has (rpt_ready held low).
def capture(beats, counts, hold_until=0):
    FREE, FILLING, FULL = 0, 1, 2
    state = [FREE, FREE]
    done = []
    completed = []
    current = None
    element = 0
    after_complete = False
    grid_i = grid_q = None
    start_index = 0
    for index, beat in enumerate(beats):
        if beat.subframe_start:
            after_complete = False
            if index >= hold_until:
                for buffer in done[:-1]:
                    state[buffer] = FREE
                done = done[-1:]
            if current is not None:
                counts.bump("frame_error")
            else:
                free = [b for b in (0, 1) if state[b] == FREE]
                if not free:
                    counts.bump("overrun")
                    continue
                current = free[0]
                state[current] = FILLING
            grid_i = np.zeros((SYMBOLS, SUBCARRIERS), dtype=np.int64)
            grid_q = np.zeros((SYMBOLS, SUBCARRIERS), dtype=np.int64)
            start_index = index
            grid_i[0, 0] = beat.i
            grid_q[0, 0] = beat.q
            element = 1
            continue
        if current is not None:
            if beat.symbol_start != (1 if element % SUBCARRIERS == 0 else 0):
                counts.bump("frame_error")
                state[current] = FREE
                current = None
                continue
            grid_i[element // SUBCARRIERS, element % SUBCARRIERS] = beat.i
            grid_q[element // SUBCARRIERS, element % SUBCARRIERS] = beat.q
            element += 1
            if element == ELEMENTS:
                state[current] = FULL
                done.append(current)
                completed.append((grid_i, grid_q, start_index))
                current = None
                after_complete = True
            continue
        if after_complete:
            counts.bump("frame_error")
            after_complete = False
    return completed


def run_case(beats, settings_for_start, hold_until=0):
    counts = Counts()
    completed = capture(beats, counts, hold_until)
    records = []
    processors = []
    for grid_i, grid_q, start in completed:
        recs, processor = process_subframe(grid_i, grid_q, settings_for_start(start), counts.subframes)
        counts.bump("subframes")
        counts.bump("records", len(recs))
        records.extend(recs)
        processors.append(processor)
    return records, counts, processors


# case files

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    return values


def read_case(folder):
    beats = [Beat.from_word(w) for w in read_hex_lines(os.path.join(folder, "beats.hex"))]
    starts = []
    with open(os.path.join(folder, "subframes.txt")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("//"):
                starts.append(int(line.split()[0]))
    settings = []
    with open(os.path.join(folder, "settings.txt")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("//"):
                settings.append(Settings(*(int(v, 16) for v in line.split()[:4])))
    hold = 0
    hold_path = os.path.join(folder, "ready_hold.txt")
    if os.path.exists(hold_path):
        with open(hold_path) as handle:
            hold = int([line for line in handle if line.strip() and not line.startswith("//")][0])
    return beats, starts, settings, hold


def settings_lookup(starts, settings):
    def lookup(beat_index):
        if len(settings) == 1:
            return settings[0]
        n = max(i for i, s in enumerate(starts) if s <= beat_index)
        return settings[n]
    return lookup


def main(argv):
    if len(argv) != 2:
        print("usage: sfa_model.py CASE_FOLDER", file=sys.stderr)
        return 2
    folder = argv[1]
    beats, starts, settings, hold = read_case(folder)
    records, counts, _ = run_case(beats, settings_lookup(starts, settings), hold)
    expected = read_hex_lines(os.path.join(folder, "records.hex"))
    got = [r.pack() for r in records]
    bad = sum(1 for a, b in zip(got, expected) if a != b) + abs(len(got) - len(expected))
    for word in got:
        print("%016x" % word)
    print("counts %d %d %d %d" % (counts.overrun, counts.frame_error, counts.subframes, counts.records))
    print("%d records, %d differ from records.hex" % (len(got), bad))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
