import math

SIZES_M_BLOCKS = [1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27,
                  30, 32, 36, 40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90,
                  96, 100]


def rint(x):
    return math.floor(x + 0.5)


def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, b):
    low = -(1 << (b - 1))
    high = (1 << (b - 1)) - 1
    return max(low, min(high, v))


def factors(size_index):
    m = SIZES_M_BLOCKS[size_index]
    total = 12 * m
    n1 = 1
    rest = total
    while rest % 2 == 0:
        n1 *= 2
        rest //= 2
    n2 = 1
    while rest % 3 == 0:
        n2 *= 3
        rest //= 3
    n3 = rest
    return total, n1, n2, n3


def radix_list(n):
    if n == 1:
        return []
    if n % 2 == 0:
        radices = []
        while n % 4 == 0:
            radices.append(4)
            n //= 4
        if n == 2:
            radices.append(2)
        return radices
    if n % 3 == 0:
        return [3] * round(math.log(n, 3))
    return [5] * round(math.log(n, 5))


def butterfly_constant(r, i):
    angle = 2 * math.pi * i / r
    return rint(16384 * math.cos(angle)), rint(16384 * math.sin(angle))


def twiddle_table():
    words = [0] * 256
    for w in range(65):
        words[w] = (rint(16384 * math.cos(2 * math.pi * w / 256)),
                    rint(16384 * math.sin(2 * math.pi * w / 256)))
    for w in range(65, 187):
        k = w - 65
        words[w] = (rint(16384 * math.cos(2 * math.pi * k / 243)),
                    rint(16384 * math.sin(2 * math.pi * k / 243)))
    for w in range(187, 200):
        k = w - 187
        words[w] = (rint(16384 * math.cos(2 * math.pi * k / 25)),
                    rint(16384 * math.sin(2 * math.pi * k / 25)))
    for w in range(200, 256):
        words[w] = (0, 0)
    return words


def twiddle(table, factor, group, e):
    if factor % 2 == 0:
        exponent = e * 256 // group
        c, s = table[exponent % 64]
        quadrant = exponent // 64
        return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]
    base, first = (243, 65) if factor % 3 == 0 else (25, 187)
    exponent = e * base // group
    if exponent <= (base - 1) // 2:
        return table[first + exponent]
    c, s = table[first + base - exponent]
    return c, -s


def factor_transform(v, n, table):
    span = n
    for r in radix_list(n):
        shift = 1 if r == 2 else 2
        quarter = span // r
        group = span
        for g in range(n // group):
            for j in range(quarter):
                xs = [v[g * group + j + mm * quarter] for mm in range(r)]
                for q in range(r):
                    acc_i = 0
                    acc_q = 0
                    for mm in range(r):
                        c, s = butterfly_constant(r, (mm * q) % r)
                        acc_i += xs[mm][0] * c - xs[mm][1] * s
                        acc_q += xs[mm][0] * s + xs[mm][1] * c
                    y = (sat(rnd(acc_i, 14 + shift), 16),
                         sat(rnd(acc_q, 14 + shift), 16))
                    if (j * q) % group != 0:
                        c, s = twiddle(table, n, group, j * q)
                        y = (sat(rnd(y[0] * c - y[1] * s, 14), 16),
                             sat(rnd(y[0] * s + y[1] * c, 14), 16))
                    v[g * group + j + q * quarter] = y
        span = quarter
    return v


def position_of(k, n):
    radices = radix_list(n)
    position = 0
    weight = n
    for r in radices:
        weight //= r
        position += (k % r) * weight
        k //= r
    return position


def total_shift(size_index):
    _, n1, n2, n3 = factors(size_index)
    return sum(1 if r == 2 else 2
               for n in (n1, n2, n3) for r in radix_list(n))


def idft(x, size_index, table=None):
    if table is None:
        table = twiddle_table()
    total, n1, n2, n3 = factors(size_index)
    cube = {}
    for a in range(n1):
        for b in range(n2):
            for c in range(n3):
                index = (a * total // n1 + b * total // n2 + c * total // n3) % total
                cube[(a, b, c)] = x[index]
    for b in range(n2):
        for c in range(n3):
            v = factor_transform([cube[(a, b, c)] for a in range(n1)], n1, table)
            for a in range(n1):
                cube[(a, b, c)] = v[a]
    for a in range(n1):
        for c in range(n3):
            v = factor_transform([cube[(a, b, c)] for b in range(n2)], n2, table)
            for b in range(n2):
                cube[(a, b, c)] = v[b]
    for a in range(n1):
        for b in range(n2):
            v = factor_transform([cube[(a, b, c)] for c in range(n3)], n3, table)
            for c in range(n3):
                cube[(a, b, c)] = v[c]
    y = [None] * total
    for k in range(total):
        a = position_of(k % n1, n1)
        b = position_of(k % n2, n2)
        c = position_of(k % n3, n3)
        y[k] = cube[(a, b, c)]
    return y
