#!/usr/bin/env python3
"""Write rtl/sfa_pkg.sv, the constants and tables shared by the RTL units.

Every value follows the formulas of the Bismite-SFA specification (sections
Arithmetic conventions, Allocation sizes, Base sequences, Channel estimate and
equalization, Classification and The IDFT).  Rounded values are computed in
exact integer arithmetic where the formula allows it, and the floating-point
ones are checked to lie well away from a rounding boundary.

The split budget's cost table is taken from the measured search cycles in
tests/unit/budget/search_cycles.txt: the worst of the two modes, rounded up
to whole units of 1,024 cycles, plus one unit.

Usage: gen_rtl_tables.py [--check] [--cycles=FILE] [OUTPUT]
With --check the file is compared with OUTPUT instead of written, and the
script fails when they differ.  --cycles names another file of measured
search cycles.
"""

import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ts36211_tables import PHI_12, PHI_24  # noqa: E402

SCALE = 16384
TURN = 1024
ORDERS = (2, 4, 8, 16)
SIZE_ROWS = 64
COST_UNIT = 1024
COST_MARGIN = 1


def rint_real(value):
    """floor(value + 0.5) of a float, refusing values too close to a tie."""
    if abs(value + 0.5 - round(value + 0.5)) < 1e-6:
        raise ValueError(f"{value!r} is too close to a rounding tie")
    return math.floor(value + 0.5)


def rint_fraction(value):
    return math.floor(value + Fraction(1, 2))


def rint_sqrt(value):
    """rint(sqrt(value)) of a non-negative rational, exactly."""
    value = Fraction(value)
    twice = math.isqrt(math.floor(4 * value))
    return (twice + 1) // 2


def is_prime(number):
    if number < 2:
        return False
    return all(number % d for d in range(2, math.isqrt(number) + 1))


def valid_blocks():
    sizes = []
    for m in range(1, 101):
        rest = m
        for p in (2, 3, 5):
            while rest % p == 0:
                rest //= p
        if rest == 1:
            sizes.append(m)
    return sizes


def factor_power(value, base):
    power = 1
    while value % base == 0:
        value //= base
        power *= base
    return power


def radices(n1, n2, n3):
    fours = 0
    rest = n1
    while rest % 4 == 0:
        rest //= 4
        fours += 1
    stages = [4] * fours + ([2] if rest == 2 else [])
    stages += [3] * round(math.log(n2, 3)) if n2 > 1 else []
    stages += [5] * round(math.log(n3, 5)) if n3 > 1 else []
    return stages


def stage_shift(radix):
    return 1 if radix == 2 else 2


def size_table():
    rows = []
    for m in valid_blocks():
        subcarriers = 12 * m
        n1 = factor_power(subcarriers, 2)
        n2 = factor_power(subcarriers, 3)
        n3 = factor_power(subcarriers, 5)
        assert n1 * n2 * n3 == subcarriers
        if subcarriers >= 36:
            nzc = max(p for p in range(2, subcarriers) if is_prime(p))
            ratio = rint_fraction(Fraction(2**22, nzc))
        else:
            nzc = 0
            ratio = 0
        shift = sum(stage_shift(r) for r in radices(n1, n2, n3))
        # A_M = sqrt(M) 2^(12 - S_M), so 512 A_M = sqrt(M 4^(21 - S_M))
        amplitude_sq = Fraction(subcarriers) * Fraction(4) ** (21 - shift)
        weight = rint_sqrt(amplitude_sq)
        deltas = []
        for levels in ORDERS:
            sigma_sq = Fraction(2 * (levels * levels - 1), 3)
            deltas.append(rint_sqrt(amplitude_sq / sigma_sq))
        rows.append(dict(m=m, M=subcarriers, nzc=nzc, R=ratio, n1=n1, n2=n2,
                         n3=n3, shift=shift, weight=weight, deltas=deltas))
    return rows


def check_size_table(rows):
    assert len(rows) == 34
    expected_nzc = {36: 31, 48: 47, 96: 89, 120: 113, 540: 523, 900: 887,
                    1080: 1069, 1200: 1193}
    for row in rows:
        if row["M"] in expected_nzc:
            assert row["nzc"] == expected_nzc[row["M"]], row
        # floating-point forms of the same constants
        amplitude = math.sqrt(row["M"]) * 2.0 ** (12 - row["shift"])
        assert rint_real(512 * amplitude) == row["weight"], row
        for levels, delta in zip(ORDERS, row["deltas"]):
            sigma = math.sqrt(2 * (levels * levels - 1) / 3)
            assert rint_real(512 * amplitude / sigma) == delta, row
        if row["nzc"]:
            assert rint_real(2**22 / row["nzc"]) == row["R"], row
    by_m = {row["M"]: row for row in rows}
    assert by_m[972]["shift"] == 12 and by_m[1200]["shift"] == 10


def search_costs(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("//"):
                continue
            blocks, normal, joint = (int(v) for v in line.split())
            if blocks in worst:
                raise ValueError(f"{path}: {blocks} blocks measured twice")
            worst[blocks] = max(normal, joint)
    if sorted(worst) != valid_blocks():
        raise ValueError(f"{path}: the measured sizes are not the 34 valid sizes")
    return [-(-worst[m] // COST_UNIT) + COST_MARGIN for m in valid_blocks()]


def phasor(angle):
    theta = 2 * math.pi * angle / TURN
    return (rint_real(SCALE * math.cos(theta)),
            rint_real(SCALE * math.sin(theta)))


def octant_tables():
    """cos and sin of the first eighth of a turn, a = 0 .. 128."""
    return ([phasor(a)[0] for a in range(TURN // 8 + 1)],
            [phasor(a)[1] for a in range(TURN // 8 + 1)])


def phasor_from_octant(cosine, sine, angle):
    """The RTL's reconstruction of P(angle) from the octant tables."""
    turn = angle // 256
    step = angle % 256
    if step <= 128:
        near, far = cosine[step], sine[step]
    else:
        near, far = sine[256 - step], cosine[256 - step]
    if turn == 0:
        return near, far
    if turn == 1:
        return -far, near
    if turn == 2:
        return -near, -far
    return far, -near


def check_phasors(cosine, sine):
    for angle in range(TURN):
        assert phasor_from_octant(cosine, sine, angle) == phasor(angle), angle


def c12_table():
    table = []
    for t in range(12):
        theta = 2 * math.pi * t / 12
        table.append((rint_real(SCALE * math.cos(theta)),
                      rint_real(SCALE * math.sin(theta))))
    return table


CORDIC_STEPS = 36
CORDIC_BITS = 40


def cordic_table():
    """atan(2^-i) in units of 2^-40 turn."""
    table = []
    for i in range(CORDIC_STEPS):
        table.append(rint_real(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** CORDIC_BITS))
    assert table[0] == 2 ** (CORDIC_BITS - 3)
    return table


def check_phi():
    for table, length in ((PHI_12, 12), (PHI_24, 24)):
        assert len(table) == 30
        for row in table:
            assert len(row) == length
            assert all(value in (-3, -1, 1, 3) for value in row)


def bits_unsigned(values):
    return max(1, max(values).bit_length())


def sv_list(values, width, per_line=12, indent="    "):
    items = [f"{width}'d{v}" for v in values]
    lines = []
    for start in range(0, len(items), per_line):
        lines.append(indent + ", ".join(items[start:start + per_line]))
    return ",\n".join(lines)


def sv_signed_list(values, width, per_line=12, indent="    "):
    items = []
    for v in values:
        items.append(f"{width}'sd{v}" if v >= 0 else f"-{width}'sd{-v}")
    lines = []
    for start in range(0, len(items), per_line):
        lines.append(indent + ", ".join(items[start:start + per_line]))
    return ",\n".join(lines)


def padded(values, length, fill=0):
    assert len(values) <= length
    return list(values) + [fill] * (length - len(values))


def size_array(lines, name, rows, key, comment):
    values = [row[key] for row in rows]
    width = bits_unsigned(values)
    lines.append(f"  // {comment}")
    lines.append(f"  localparam logic [{width - 1}:0] {name} [SIZE_ROWS] = '{{")
    lines.append(sv_list(padded(values, SIZE_ROWS), width))
    lines.append("  };")
    lines.append("")
    return width


def render(cycles_path):
    rows = size_table()
    for row, cost in zip(rows, search_costs(cycles_path)):
        row["cost"] = cost
    check_size_table(rows)
    cosine, sine = octant_tables()
    check_phasors(cosine, sine)
    c12 = c12_table()
    check_phi()

    lines = [
        "// generated by model/gen_rtl_tables.py, do not edit",
        "",
        "package sfa_pkg;",
        "",
        "  // every unit reads only some of these tables",
        "  // verilator lint_off UNUSEDPARAM",
        "",
        "  localparam int NUM_SIZES = 34;",
        "",
        "  // the size tables have a row for every 6-bit size index, zero past the last size",
        f"  localparam int SIZE_ROWS = {SIZE_ROWS};",
        "",
    ]
    size_array(lines, "SIZE_BLOCKS", rows, "m", "valid allocation sizes m in resource blocks, by size index")
    size_array(lines, "SIZE_M", rows, "M", "subcarriers M = 12 m")
    size_array(lines, "SIZE_NZC", rows, "nzc", "Zadoff-Chu length, zero for the tabulated sizes")
    size_array(lines, "SIZE_R", rows, "R", "R = rint(2^22 / N_ZC)")
    size_array(lines, "SIZE_N1", rows, "n1", "power-of-two factor N1")
    size_array(lines, "SIZE_N2", rows, "n2", "power-of-three factor N2")
    size_array(lines, "SIZE_N3", rows, "n3", "power-of-five factor N3")
    size_array(lines, "SIZE_SHIFT", rows, "shift", "total IDFT shift S_M")
    size_array(lines, "SIZE_W", rows, "weight", "W_M = rint(512 A_M)")
    size_array(lines, "SEARCH_COST", rows, "cost",
               "split budget units of 1,024 cycles charged for a prefix search of m blocks")

    deltas = [d for row in rows for d in row["deltas"]]
    width = bits_unsigned(deltas)
    lines.append("  // DELTA_{M,Q} for QPSK, 16-, 64- and 256-QAM")
    lines.append(f"  localparam logic [{width - 1}:0] SIZE_DELTA [SIZE_ROWS][4] = '{{")
    entries = []
    for deltas in padded([row["deltas"] for row in rows], SIZE_ROWS, [0] * len(ORDERS)):
        entries.append("    '{" + ", ".join(f"{width}'d{d}" for d in deltas) + "}")
    lines.append(",\n".join(entries))
    lines.append("  };")
    lines.append("")

    # P(128) has equal parts and stands apart, so that the tables take a 7-bit index
    eighth = TURN // 8
    assert cosine[eighth] == sine[eighth]
    lines.append("  // P(a) for a = 0 .. 127, the first eighth of a turn")
    lines.append("  localparam logic [14:0] PHASOR_COS [128] = '{")
    lines.append(sv_list(cosine[:eighth], 15, per_line=10))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam logic [14:0] PHASOR_SIN [128] = '{")
    lines.append(sv_list(sine[:eighth], 15, per_line=10))
    lines.append("  };")
    lines.append("")
    lines.append("  // cos and sin of P(128)")
    lines.append(f"  localparam logic [14:0] PHASOR_EIGHTH = 15'd{cosine[eighth]};")
    lines.append("")

    lines.append("  // C12(t) = rint(16384 cos(2 pi t / 12)) + j rint(16384 sin(2 pi t / 12))")
    lines.append("  // for t = 0 .. 11, and zero above")
    lines.append("  localparam logic signed [15:0] C12_I [16] = '{")
    lines.append(sv_signed_list(padded([c[0] for c in c12], 16), 16))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam logic signed [15:0] C12_Q [16] = '{")
    lines.append(sv_signed_list(padded([c[1] for c in c12], 16), 16))
    lines.append("  };")
    lines.append("")

    atan = cordic_table()
    lines.append("  // atan(2^-i) / (2 pi) in units of 2^-40 turn, the angle steps of the channel estimate's CORDIC")
    lines.append("  // (zero past the last step, for the rest of a 6-bit step count)")
    lines.append(f"  localparam int CORDIC_STEPS = {CORDIC_STEPS};")
    lines.append(f"  localparam logic [{CORDIC_BITS - 1}:0] CORDIC_ATAN [64] = '{{")
    lines.append(sv_list(padded(atan, 64), CORDIC_BITS, per_line=4))
    lines.append("  };")
    lines.append("")

    for name, table, length in (("PHI_12", PHI_12, 12), ("PHI_24", PHI_24, 24)):
        lines.append(f"  // phi(n) of 3GPP TS 36.211 section 5.5.1.2 for M = {length}, by group u")
        lines.append("  // (zero for u = 30 and 31)")
        lines.append(f"  localparam logic signed [2:0] {name} [32][{length}] = '{{")
        entries = []
        for row in padded(table, 32, [0] * length):
            entries.append("    '{" + ", ".join(
                f"3'sd{v}" if v >= 0 else f"-3'sd{-v}" for v in row) + "}")
        lines.append(",\n".join(entries))
        lines.append("  };")
        lines.append("")

    lines.append("  // verilator lint_on UNUSEDPARAM")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main(argv):
    check = "--check" in argv
    paths = [a for a in argv if not a.startswith("--")]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    output = paths[0] if paths else os.path.join(root, "rtl", "sfa_pkg.sv")
    cycles = os.path.join(root, "tests", "unit", "budget", "search_cycles.txt")
    for a in argv:
        if a.startswith("--cycles="):
            cycles = a[len("--cycles="):]
    text = render(cycles)
    if check:
        with open(output) as handle:
            if handle.read() != text:
                print(f"{output} differs from the generator's output")
                return 1
        return 0
    with open(output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
