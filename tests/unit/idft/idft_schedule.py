"""Bank mapping and butterfly schedule of the IDFT engine, as the RTL does it.

Digit slots: 0 h, 1 P' (first radix-4 digit of N1 is 2 P' + h), 2..4 the
further digits of N1, 5..9 the digits of N2, 10..11 the digits of N3.
"""
import idft_golden as golden

SLOTS = 12
STAGE_GAP = 12


def slot_radices(size_index):
    _, n1, n2, n3 = golden.factors(size_index)
    radix = [1] * SLOTS
    radix[0] = 2
    radix[1] = 2
    for s, r in enumerate(golden.radix_list(n1)[1:]):
        radix[2 + s] = r
    for s, r in enumerate(golden.radix_list(n2)):
        radix[5 + s] = r
    for s, r in enumerate(golden.radix_list(n3)):
        radix[10 + s] = r
    return radix


def row_weights(size_index):
    _, n1, n2, n3 = golden.factors(size_index)
    low = n1.bit_length() - 3
    weight = [0] * SLOTS
    weight[2] = 1
    weight[3] = 4
    weight[4] = 16
    for s in range(4):
        weight[6 + s] = (3 ** s) << low
    weight[10] = (n2 // 3) << low
    weight[11] = 5 * (n2 // 3) << low
    return weight


def address(size_index, digits, slot=0):
    weight = row_weights(size_index)
    row = sum(d * w for d, w in zip(digits, weight))
    row = (row + 64 * slot) % 128
    bank = (3 * digits[1] + sum(digits[5:]) + sum(digits[2:5])) % 6
    return bank, row, digits[0]


def position_digits(size_index, position):
    """Natural positions (p1, p2, p3) to digit slots."""
    _, n1, n2, n3 = golden.factors(size_index)
    digits = [0] * SLOTS
    p1, p2, p3 = position
    weight = n1
    for s, r in enumerate(golden.radix_list(n1)):
        weight //= r
        d = (p1 // weight) % r
        if s == 0:
            digits[0] = d & 1
            digits[1] = d >> 1
        else:
            digits[1 + s] = d
    weight = n2
    for s, r in enumerate(golden.radix_list(n2)):
        weight //= r
        digits[5 + s] = (p2 // weight) % r
    weight = n3
    for s, r in enumerate(golden.radix_list(n3)):
        weight //= r
        digits[10 + s] = (p3 // weight) % r
    return digits


def stage_list(size_index):
    _, n1, n2, n3 = golden.factors(size_index)
    stages = []
    for dim, n, first in ((0, n1, None), (1, n2, 5), (2, n3, 10)):
        radices = golden.radix_list(n)
        table_base = (256, 243, 25)[dim]
        group = n
        for s, r in enumerate(radices):
            if dim == 0:
                digit = 1 if s == 0 else 1 + s
                later = list(range(2 + s, 1 + len(radices)))
            else:
                digit = first + s
                later = list(range(first + s + 1, first + len(radices)))
            stages.append(dict(dim=dim, radix=r, digit=digit, jslots=later,
                               step=table_base // group, group=group,
                               pstage=(dim == 0 and s == 0)))
            group //= r
    return stages


def dispatch_list(size_index, lanes):
    """Dispatch cycles of each stage: list of (stage, j, [lane butterflies])."""
    radix = slot_radices(size_index)
    cycles = []
    for stage in stage_list(size_index):
        if stage['pstage']:
            lane_slot = 5 if lanes > 1 else None
            fixed = {0, 1}
        else:
            lane_slot = 0 if lanes > 1 else None
            fixed = {stage['digit']}
        others = [k for k in range(SLOTS)
                  if k not in fixed and k not in stage['jslots'] and k != lane_slot]
        jslots = stage['jslots']

        def combos(slots):
            result = [[]]
            for k in slots:
                result = [c + [v] for c in result for v in range(radix[k])]
            return result

        jcombos = combos(jslots)
        ocombos = combos(others)
        for jvalue in jcombos:
            j = 0
            for k, v in zip(jslots, jvalue):
                j = j * radix[k] + v
            for ovalue in ocombos:
                base = [0] * SLOTS
                for k, v in zip(jslots, jvalue):
                    base[k] = v
                for k, v in zip(others, ovalue):
                    base[k] = v
                if lane_slot is None:
                    cycles.append((stage, j, [base]))
                elif stage['pstage']:
                    t = 0
                    while t < radix[5]:
                        group = []
                        for lane in range(lanes):
                            if t + lane < radix[5]:
                                d = list(base)
                                d[5] = t + lane
                                group.append(d)
                        cycles.append((stage, j, group))
                        t += lanes
                else:
                    group = []
                    for lane in range(min(lanes, 2)):
                        d = list(base)
                        d[0] = lane
                        group.append(d)
                    cycles.append((stage, j, group))
    return cycles


def points_of(stage, digits):
    points = []
    for m in range(stage['radix']):
        d = list(digits)
        if stage['pstage']:
            d[0] = m & 1
            d[1] = m >> 1
        else:
            d[stage['digit']] = m
        points.append(d)
    return points


def run(x, size_index, lanes, table=None, slot=0):
    """Transform through the banks; returns (outputs, transform cycles)."""
    if table is None:
        table = golden.twiddle_table()
    total, n1, n2, n3 = golden.factors(size_index)
    banks = {}
    t = [pow(total // n, -1, n) if n > 1 else 1 for n in (n1, n2, n3)]
    for n in range(total):
        position = ((n * t[0]) % n1, (n * t[1]) % n2, (n * t[2]) % n3)
        key = address(size_index, position_digits(size_index, position), slot)
        assert key not in banks
        banks[key] = x[n]
    dispatch_time = 0
    last_set = -100
    last_dispatch = None
    previous_stage = None
    previous_j = None
    for stage, j, group in dispatch_list(size_index, lanes):
        if previous_stage is not stage:
            if last_dispatch is not None:
                dispatch_time = max(dispatch_time, last_dispatch + STAGE_GAP)
            previous_j = None
        if j != previous_j and j != 0:
            dispatch_time = max(dispatch_time, last_set + stage['radix'] - 1)
            last_set = dispatch_time
        previous_stage = stage
        previous_j = j
        used = {}
        for digits in group:
            for d in points_of(stage, digits):
                bank, row, half = address(size_index, d, slot)
                assert used.get(bank, row) == row, 'bank conflict'
                used[bank] = row
        r = stage['radix']
        shift = 1 if r == 2 else 2
        for digits in group:
            keys = [address(size_index, d, slot) for d in points_of(stage, digits)]
            xs = [banks[k] for k in keys]
            for q in range(r):
                acc_i = 0
                acc_q = 0
                for mm in range(r):
                    c, s = golden.butterfly_constant(r, (mm * q) % r)
                    acc_i += xs[mm][0] * c - xs[mm][1] * s
                    acc_q += xs[mm][0] * s + xs[mm][1] * c
                y = (golden.sat(golden.rnd(acc_i, 14 + shift), 16),
                     golden.sat(golden.rnd(acc_q, 14 + shift), 16))
                if j * q != 0:
                    c, s = golden.twiddle(table, (n1, n2, n3)[stage['dim']],
                                          stage['group'], j * q)
                    y = (golden.sat(golden.rnd(y[0] * c - y[1] * s, 14), 16),
                         golden.sat(golden.rnd(y[0] * s + y[1] * c, 14), 16))
                banks[keys[q]] = y
        last_dispatch = dispatch_time
        dispatch_time += 1
    y = []
    for k in range(total):
        position = (golden.position_of(k % n1, n1), golden.position_of(k % n2, n2),
                    golden.position_of(k % n3, n3))
        y.append(banks[address(size_index, position_digits(size_index, position), slot)])
    return y, last_dispatch + STAGE_GAP
