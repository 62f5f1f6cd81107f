import math
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sfa_model as model  # noqa: E402
import ts36211_tables  # noqa: E402

CASES = os.environ.get("SFA_CASES", os.path.join(ROOT, "tests", "cases"))
SIZES = [12 * m for m in model.VALID_BLOCKS]
CASE_NAMES = sorted(d for d in os.listdir(CASES) if os.path.exists(os.path.join(CASES, d, "beats.hex")))

# output error of the fixed-point transform against the exact one, in output units
IDFT_MAX_ERROR = 3.0
IDFT_RMS_ERROR = 1.0

# angle index error of at most 0.5 + N_ZC / 8192 steps, plus the phasor's own rounding
ZC_ERROR = 2 * math.pi * (0.5 + 1193 / 8192) / 1024 + 0.71 / 16384


def test_valid_sizes():
    assert len(model.VALID_BLOCKS) == 34
    assert model.VALID_BLOCKS[0] == 1 and model.VALID_BLOCKS[-1] == 100
    assert model.cut_sizes(7) == [6, 1]
    assert model.cut_sizes(11) == [10, 1]


@pytest.mark.parametrize("size", SIZES)
def test_idft_against_numpy(size):
    rng = np.random.default_rng(size)
    plan = model.idft_plan(size)
    n = np.arange(size)
    rows = [rng.integers(-4000, 4001, (2, size)) for _ in range(4)]
    for k in (0, 1, size // 3, size - 1):
        tone = 11600 * np.exp(-2j * np.pi * k * n / size + 0.4j)
        rows.append(np.stack((np.floor(tone.real + 0.5), np.floor(tone.imag + 0.5))).astype(np.int64))
    xi = np.stack([r[0] for r in rows])
    xq = np.stack([r[1] for r in rows])
    zi, zq = plan.run(xi, xq)
    exact = np.fft.ifft(xi + 1j * xq, axis=-1) * size / 2 ** plan.total_shift
    error = np.abs(zi + 1j * zq - exact)
    assert error.max() <= IDFT_MAX_ERROR
    assert math.sqrt((error ** 2).mean()) <= IDFT_RMS_ERROR


def rtl_cordic_table():
    with open(os.path.join(ROOT, "rtl", "sfa_pkg.sv")) as handle:
        text = handle.read()
    body = text[text.index("CORDIC_ATAN [64]"):]
    body = body[body.index("{") + 1:body.index("};")]
    return [int(word.split("'d")[1]) for word in body.replace("\n", " ").split(",")]


def test_cordic_table():
    table = rtl_cordic_table()
    assert len(table) == 64
    assert list(model.CORDIC_ATAN) == table[:model.CORDIC_STEPS]
    assert not any(table[model.CORDIC_STEPS:])


# angles that the RTL's CORDIC gives where a rounded atan2 gives its neighbour
CORDIC_ANGLES = [
    (37147477606423, -3313792395119, -14),
    (-109777992489943, -68108765318362, 91),
    (12445446269709, -68003113438805, -226),
    (-19092638748092, 18515688971324, -126),
    (40376915304554, 12113055015970, 48),
    (-45456588001037, -116773564908299, 195),
    (-102464092547773, 74540622299634, -102),
    (27510476225120, 13741987113192, 76),
    (1487808, 13694, 2),
]


@pytest.mark.parametrize("c_i, c_q, angle", CORDIC_ANGLES)
def test_cordic_angle(c_i, c_q, angle):
    assert model.reduced_angle(model.cordic_turn(c_i, c_q)) == angle
    exact = math.floor(1024 * math.atan2(c_q, c_i) / (2 * math.pi) + 0.5) % 1024
    assert ((exact + 256) % 512) - 256 != angle


def test_phasor_modulus():
    modulus = np.hypot(model.PHASOR_I, model.PHASOR_Q)
    assert np.abs(modulus - 16384).max() <= 0.71


@pytest.mark.parametrize("size", SIZES)
def test_sequences(size):
    n = np.arange(size)
    for h in model.hypotheses(size // 12):
        u, v = divmod(h, 2)
        r_i, r_q = model.base_sequence(size, u, v)
        assert np.abs(np.hypot(r_i, r_q) - 16384).max() <= 0.71
        fixed = (r_i + 1j * r_q) / 16384
        if size in (12, 24):
            table = ts36211_tables.PHI_12 if size == 12 else ts36211_tables.PHI_24
            exact = np.exp(1j * np.pi * np.array(table[u]) / 4)
            assert np.abs(fixed - exact).max() <= 0.71 / 16384
            continue
        n_zc = model.zc_length(size)
        assert all(n_zc % d for d in range(2, n_zc)) and all(not all(p % d for d in range(2, p)) for p in range(n_zc + 1, size))
        q_bar = n_zc * (u + 1) / 31
        q = math.floor(q_bar + 0.5) + v * (-1) ** math.floor(2 * q_bar)
        k = n % n_zc
        exact = np.exp(-1j * np.pi * q * k * (k + 1) / n_zc)
        assert np.abs(fixed - exact).max() <= ZC_ERROR


def test_twiddle_table():
    expected = []
    for w in range(256):
        if w < 65:
            angle = 2 * math.pi * w / 256
        elif w < 187:
            angle = 2 * math.pi * (w - 65) / 243
        elif w < 200:
            angle = 2 * math.pi * (w - 187) / 25
        else:
            expected.append(0)
            continue
        c = math.floor(16384 * math.cos(angle) + 0.5)
        s = math.floor(16384 * math.sin(angle) + 0.5)
        expected.append(((s & 0xFFFF) << 16) | (c & 0xFFFF))
    assert model.twiddle_words() == expected
    assert expected[0] == 0x00004000 and expected[64] == 0x40000000 and expected[32] == 0x2D412D41
    assert model.read_hex_lines(os.path.join(CASES, "twiddle.hex")) == expected


@pytest.mark.parametrize("size", SIZES)
def test_classifier_clean(size):
    rng = np.random.default_rng(size + 1)
    amplitude = math.sqrt(size) * 2.0 ** (12 - model.idft_plan(size).total_shift)
    for order, levels in enumerate(model.ORDERS):
        sigma = math.sqrt(2 * (levels * levels - 1) / 3)
        s_i = (2 * rng.integers(0, levels, 12 * size) - levels + 1) / sigma
        s_q = (2 * rng.integers(0, levels, 12 * size) - levels + 1) / sigma
        d_i = np.floor(amplitude * s_i + 0.5).astype(np.int64).reshape(12, size)
        d_q = np.floor(amplitude * s_q + 0.5).astype(np.int64).reshape(12, size)
        decided, evm, _ = model.classify(d_i, d_q, size)
        assert decided == order
        assert evm <= 1


def test_slicer_thresholds():
    delta = 1000
    for levels in model.ORDERS:
        for j in range(1, levels):
            edge = (2 * j - levels) * delta
            error = model.axis_error(np.array([edge, edge - 1]), levels, delta)
            assert list(error) == [-delta, delta - 1]
    energy = [4, 4, 9, 9]
    assert min(range(4), key=lambda o: (energy[o], o)) == 0


def test_record_fields():
    rec = model.Record(start=99, blocks=100, u0=29, v0=1, cs0=11, u1=17, v1=0, cs1=5, modulation=3, evm=200,
                       share=254, single=0, slot=0, unconfirmed=1, joint=1, subframe=15, last=1)
    word = rec.pack()
    assert word >> 61 == 0
    assert model.Record.unpack(word) == rec
    assert model.Record(blocks=1, last=1).pack() == (1 << 7) | (1 << 60)


def read_truth(folder):
    subframes = []
    with open(os.path.join(folder, "truth.txt")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "subframe" and words[1].endswith(":"):
                subframes.append({"processed": True, "expect": []})
            elif words[0] == "not" and words[1] == "processed":
                subframes[-1]["processed"] = False
            elif words[0] == "expect" and words[1] != "empty":
                subframes[-1]["expect"].append(dict((k, int(v)) for k, v in (w.split("=") for w in words[1:])))
    return [s["expect"] for s in subframes if s["processed"]]


def read_counts(folder):
    counts = {}
    with open(os.path.join(folder, "counts.txt")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("//"):
                name, value = line.split()
                counts[name] = int(value)
    return counts


FIELD_NAMES = {"mod": "modulation"}


def test_cases_present():
    expected = {"small", "workload", "sizes", "adjacent", "freq_offset", "hopping", "pucch", "markers", "backpressure",
                "classify"}
    assert expected <= set(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case(name):
    folder = os.path.join(CASES, name)
    beats, starts, settings, hold = model.read_case(folder)
    assert len(settings) in (1, len(starts))
    records, counts, processors = model.run_case(beats, model.settings_lookup(starts, settings), hold)

    assert [r.pack() for r in records] == model.read_hex_lines(os.path.join(folder, "records.hex"))
    assert read_counts(folder) == {"OVERRUN_COUNT": counts.overrun, "FRAME_ERROR_COUNT": counts.frame_error,
                                   "SUBFRAME_COUNT": counts.subframes, "RECORD_COUNT": counts.records}

    truth = read_truth(folder)
    assert len(truth) == len(processors)
    for subframe, (expect, processor) in enumerate(zip(truth, processors)):
        got = processor.records
        if not expect:
            assert len(got) == 1 and got[0].blocks == 0
            continue
        assert len(got) == len(expect), "subframe %d" % subframe
        for entry, rec in zip(expect, got):
            for key, value in entry.items():
                if key == "evm_max":
                    assert rec.evm <= value, "subframe %d block %d EVM %d" % (subframe, entry["start"], rec.evm)
                else:
                    assert getattr(rec, FIELD_NAMES.get(key, key)) == value, \
                        "subframe %d block %d %s" % (subframe, entry["start"], key)
