import math
import multiprocessing
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import sfa_model as model  # noqa: E402

SEED = 1
FLAT_TRIALS = 2000
SELECTIVE_TRIALS = 1000
CHUNK = 500
PROCESSES = 8
REQUIRED = 0.99
OUTPUT = os.path.join(ROOT, "build", "c1")

POINTS = ([(0, snr) for snr in range(3, 40, 3)] + [(1, snr) for snr in range(15, 40, 3)]
          + [(2, snr) for snr in range(22, 41, 3)] + [(3, snr) for snr in range(30, 40, 3)])

# three taps at 0, 1 and 2 us with 0, -3 and -6 dB and random phases,
# scaled to unit mean power over the block
TAP_DELAYS = (0.0, 1.0e-6, 2.0e-6)
TAP_POWERS = (1.0, 0.5, 0.25)
SUBCARRIER_SPACING = 15e3

SIZE = 12
SAMPLES = 12 * SIZE


def one_block(rng, order, snr_db, selective):
    n = np.arange(SIZE)
    group = int(rng.integers(0, 30))
    shifts = [int(v) for v in rng.integers(0, 12, 2)]
    amplitude = float(rng.uniform(gen_cases.LOW[0], gen_cases.HIGH[1]))
    gain = amplitude * np.exp(1j * rng.uniform(0, 2 * math.pi)) * np.ones(SIZE)
    if selective:
        phases = rng.uniform(0, 2 * math.pi, len(TAP_DELAYS))
        response = sum(math.sqrt(power) * np.exp(1j * (phase - 2 * math.pi * SUBCARRIER_SPACING * delay * n))
                       for delay, power, phase in zip(TAP_DELAYS, TAP_POWERS, phases))
        gain = gain * response / math.sqrt(np.mean(np.abs(response) ** 2))

    grid = np.zeros((model.SYMBOLS, SIZE), dtype=complex)
    for slot in (0, 1):
        grid[model.PILOT_SYMBOLS[slot]] = gen_cases.exact_sequence(SIZE, group, 0) * np.exp(2j * np.pi * shifts[slot] * n / 12)
        for symbol in model.DATA_SYMBOLS[slot]:
            grid[symbol] = np.fft.fft(gen_cases.qam(order, SIZE, rng)) / math.sqrt(SIZE)
    noise = amplitude / math.sqrt(2 * 10 ** (snr_db / 10))
    grid = grid * gain + noise * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    grid_i = np.clip(np.floor(grid.real + 0.5).astype(np.int64), -512, 511)
    grid_q = np.clip(np.floor(grid.imag + 0.5).astype(np.int64), -512, 511)

    result = {slot: model.SlotResult(group, 0, shifts[slot]) for slot in (0, 1)}
    decided, evm, detail = model.equalize_and_classify(grid_i, grid_q, 0, 1, result)
    return decided, evm, detail["energies"]


def run_chunk(job):
    selective, order, snr_db, chunk, count = job
    rng = np.random.default_rng([SEED, selective, order, snr_db, chunk])
    return job, [one_block(rng, order, snr_db, selective) for _ in range(count)]


def normalized(energies):
    _, deltas = model.nominal(SIZE)
    return np.array([energy / (2 * SAMPLES * delta * delta / 3) for energy, delta in zip(energies, deltas)])


def least_error(energies):
    return min(range(len(model.ORDERS)), key=lambda o: (energies[o], o))


def rates(trials, rule):
    return {point: float(np.mean([rule(t) == point[0] for t in records])) for point, records in trials.items()}


def misses(table):
    return [(point, rate) for point, rate in table.items() if rate < REQUIRED]


def write_table(name, title, tables):
    os.makedirs(OUTPUT, exist_ok=True)
    lines = [title, "%-8s %4s %9s %9s" % ("order", "dB", "rule %", "old %")]
    for order, snr_db in POINTS:
        lines.append("%-8s %4d %9.2f %9.2f" % (model.ORDER_NAMES[order], snr_db,
                                               100 * tables[0][(order, snr_db)], 100 * tables[1][(order, snr_db)]))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(OUTPUT, name), "w") as out:
        out.write(text)
    print(text)


@pytest.fixture(scope="module")
def trials():
    jobs = []
    for selective, total in ((0, FLAT_TRIALS), (1, SELECTIVE_TRIALS)):
        for order, snr_db in POINTS:
            for chunk in range(total // CHUNK):
                jobs.append((selective, order, snr_db, chunk, CHUNK))
    # fork, because a spawned worker cannot import this file by its name
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        done = pool.map(run_chunk, jobs, chunksize=1)
    result = {0: {}, 1: {}}
    for (selective, order, snr_db, _, _), records in done:
        result[selective].setdefault((order, snr_db), []).extend(records)
    return result


def test_trial_counts(trials):
    assert sorted(trials[0]) == sorted(POINTS) and sorted(trials[1]) == sorted(POINTS)
    assert all(len(records) == FLAT_TRIALS for records in trials[0].values())
    assert all(len(records) == SELECTIVE_TRIALS for records in trials[1].values())


def test_rule_flat(trials):
    table = rates(trials[0], lambda t: t[0])
    write_table("flat.txt", "flat channel, %d one-block records a point, seed %d" % (FLAT_TRIALS, SEED),
                (table, rates(trials[0], lambda t: least_error(t[2]))))
    assert misses(table) == []


def test_fit_fractions(trials):
    fractions = np.array(model.FIT_SIXTEENTHS) / 16
    spread = {point: np.array([normalized(t[2]) for t in records]) for point, records in trials[0].items()}
    lines = ["normalized error r_Q, 1st and 99th percentile, flat channel, seed %d" % SEED,
             "%-8s %4s" % ("order", "dB") + "".join(" %15s" % name for name in model.ORDER_NAMES)]
    for point in POINTS:
        low, high = np.percentile(spread[point], [1, 99], axis=0)
        lines.append("%-8s %4d" % (model.ORDER_NAMES[point[0]], point[1])
                     + "".join(" %7.3f %7.3f" % (a, b) for a, b in zip(low, high)))
    denser = min(r[:, 0].min() for (order, _), r in spread.items() if order > 0)
    lines.append("least r_QPSK of a denser order %.3f" % denser)
    os.makedirs(OUTPUT, exist_ok=True)
    with open(os.path.join(OUTPUT, "flat_spread.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")

    assert denser > fractions[0]
    for order, lowest in ((1, 15), (2, 22), (3, 30)):
        assert np.percentile(spread[(order, lowest)][:, order], 99) < fractions[order]
        for above in range(order + 1, 4):
            assert np.percentile(spread[(order, lowest)][:, above], 1) > fractions[above]


def test_least_error_rule_misses(trials):
    table = rates(trials[0], lambda t: least_error(t[2]))
    assert len(misses(table)) >= 10
    assert table[(0, 9)] < 0.1 and table[(1, 15)] < 0.1 and table[(2, 22)] < 0.1


def test_evm_of_decided_order(trials):
    weight, _ = model.nominal(SIZE)
    for records in trials[0].values():
        for decided, evm, energies in records:
            assert evm == min(255, 4096 * energies[decided] // (SAMPLES * weight * weight))


def test_rule_frequency_selective(trials):
    table = rates(trials[1], lambda t: t[0])
    write_table("frequency_selective.txt",
                "three-tap channel (0, 1, 2 us at 0, -3, -6 dB), %d one-block records a point, seed %d" % (
                    SELECTIVE_TRIALS, SEED),
                (table, rates(trials[1], lambda t: least_error(t[2]))))
    assert len(table) == len(POINTS)
