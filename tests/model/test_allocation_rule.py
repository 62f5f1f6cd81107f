import math
import multiprocessing
import os
import sys
import time
from collections import Counter
from dataclasses import replace

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import sfa_model as model  # noqa: E402

SEED = 1
PROCESSES = 6
OUTPUT = os.path.join(ROOT, "build", "allocation")

CTRL = 0x000A0001
SHARE = 0xFD
EQUAL = model.Settings(CTRL, 0x00010000, SHARE, 0xFFFF)
SELECTIVE = model.Settings(CTRL, 0x4000, SHARE, 0x100)
WORKLOAD = model.Settings(CTRL, gen_cases.DET_THRESHOLD, SHARE, gen_cases.BUDGET_DEFAULT)

# equal-level users without noise
PAIR_SIZES = [k for k in model.VALID_BLOCKS if k <= 12]
PAIR_DRAWS = 5
# the blocks after the first user add up to no valid size
RUNS = [(3, 3, 4), (1, 3, 4), (2, 1, 6), (4, 5, 6), (6, 1, 10), (5, 8, 6), (12, 10, 4),
        (1, 12, 5), (2, 10, 9), (3, 12, 10), (3, 4, 4, 3), (5, 3, 3, 5)]
RUN_DRAWS = 10
EQUAL_RMS = 110.0
NO_NOISE_DB = 120.0

# one user a subframe on the three-tap channel
SELECTIVE_USERS = {(6, 60): 1000, (25, 60): 600, (6, 40): 500, (6, 30): 500,
                   (6, 25): 500, (25, 25): 600, (6, 20): 500, (25, 20): 600, (6, 15): 500, (25, 15): 600}
SELECTIVE_REQUIRED = {(6, 60): 0.95, (25, 60): 0.95}
# kept whole: the detector gives the user one run of its own
SELECTIVE_WHOLE = {(6, 20): 0.95, (25, 20): 0.95}
SELECTIVE_RMS = (60.0, 130.0)
SWEEP_SIZES = [k for k in model.VALID_BLOCKS if k <= 25]
SWEEP_USERS = 200
FADE_SIZES = (6, 12, 25, 50, 100)
FADE_DRAWS = 5000
CHUNK = 50

# alternating levels, filling the subframe
LEVEL_USERS = {1: 100, 6: 16, 25: 4}
LEVEL_SUBFRAMES = 20

# alternating levels at one ratio, 6-block users
APART_RATIOS = (15, 20, 25)
APART_SUBFRAMES = 20

# one flat-channel user a subframe at a low ratio
STEP_RATIOS = (10, 15, 20)
STEP_USERS = 500
STEP_BLOCKS = 6


def three_tap(rng, user, snr_db):
    return replace(user, snr_db=float(snr_db), taps=tuple(float(v) for v in rng.uniform(0, 2 * math.pi, 3)))


def truth(user):
    return (user.starts[0], user.blocks, user.groups[0], user.sequences[0], user.shifts[0],
            user.groups[1], user.sequences[1], user.shifts[1])


def fields(rec):
    return (rec.start, rec.blocks, rec.u0, rec.v0, rec.cs0, rec.u1, rec.v1, rec.cs1)


def outcome(user, records, processor):
    first = user.starts[0]
    end = first + user.blocks
    mine = [r for r in records if r.blocks and r.start < end and r.start + r.blocks > first]
    det = processor.settings.det
    faded = any(processor.energy[s][b] <= det for s in (0, 1) for b in range(first, end))
    cuts = sum(1 for start, _, _ in processor.runs if first < start < end)
    ratios = sum(1 for b in range(first + 1, end)
                 if any(max(e[b - 1:b + 1]) > 2 * min(e[b - 1:b + 1]) for e in processor.energy))
    placed = len(mine) == 1 and (mine[0].start, mine[0].blocks) == (first, user.blocks)
    separated = placed and not mine[0].unconfirmed and fields(mine[0]) == truth(user)
    return dict(faded=faded, records=len(mine), confirmed=sum(not r.unconfirmed for r in mine), cuts=cuts,
                ratios=ratios, own_run=any(run[:2] == (first, user.blocks) for run in processor.runs),
                placed=placed, share=mine[0].share if placed else None,
                separated=separated, decided=separated and mine[0].modulation == user.order,
                fields=[fields(r) + (r.modulation, r.share, r.unconfirmed) for r in mine],
                truth=truth(user) + (user.order,))


def process(users, settings, rng):
    grid_i, grid_q, _ = gen_cases.build_grid(users, rng)
    processor = model.SubframeProcessor(settings)
    records = processor.process(grid_i, grid_q)

    # block ratio and full level step where one user meets the next
    element = [model.element_energy(grid_i, grid_q, symbol) for symbol in model.PILOT_SYMBOLS]
    roughness = [model.block_roughness(x) for x in element]
    boundaries = []
    for left, right in zip(users, users[1:]):
        b = right.starts[0]
        if b == left.starts[0] + left.blocks:
            ratio = max(max(e[b - 1:b + 1]) / max(min(e[b - 1:b + 1]), 1) for e in processor.energy)
            jump = max(48 * abs(int(x[12 * b]) - int(x[12 * b - 1])) / max(e[b] + e[b - 1], 1)
                       for e, x in zip(processor.energy, element))
            clear = max(22 * abs(int(x[12 * b]) - int(x[12 * b - 1])) / max(int(r[b] + r[b - 1]), 1)
                        for x, r in zip(element, roughness))
            boundaries.append((any(max(e[b - 1:b + 1]) > 2 * min(e[b - 1:b + 1]) for e in processor.energy),
                               any(model.level_step(e, x, r, b)
                                   for e, x, r in zip(processor.energy, element, roughness)),
                               ratio, jump, clear))

    return dict(records=len(records), users=[outcome(u, records, processor) for u in users], boundaries=boundaries,
                prefix_searches=processor.prefix_searches, budget_spent=processor.budget_stopped,
                sizes=tuple(u.blocks for u in users), start=users[0].starts[0])


def equal_level(rng, *sizes):
    first = int(rng.integers(0, model.BLOCKS - sum(sizes) + 1))
    users = []
    for blocks in sizes:
        users.append(gen_cases.random_user(rng, blocks, first, amplitude=EQUAL_RMS, snr_db=NO_NOISE_DB))
        first += blocks
    return process(users, EQUAL, rng)


def selective(rng, blocks, snr_db):
    first = int(rng.integers(0, model.BLOCKS - blocks + 1))
    user = gen_cases.random_user(rng, blocks, first, level=SELECTIVE_RMS, hopping=True)
    return process([three_tap(rng, user, snr_db)], SELECTIVE, rng)


def levels(rng, blocks, taps):
    users = gen_cases.alternate(rng, [blocks] * LEVEL_USERS[blocks])
    if taps:
        users = [three_tap(rng, u, 60) for u in users]
    return process(users, WORKLOAD, rng)


def apart(rng, snr_db, taps):
    users = gen_cases.alternate(rng, [6] * 16, snr_db=float(snr_db))
    if taps:
        users = [three_tap(rng, u, snr_db) for u in users]
    return process(users, WORKLOAD, rng)


def step(rng, snr_db):
    first = int(rng.integers(0, model.BLOCKS - STEP_BLOCKS + 1))
    user = gen_cases.random_user(rng, STEP_BLOCKS, first, level=SELECTIVE_RMS, snr_db=float(snr_db))
    return process([user], WORKLOAD, rng)


PARTS = {"equal": equal_level, "selective": selective, "levels": levels, "steps": step, "sweep": selective,
         "apart": apart}


def run_job(job):
    part, key, chunk, count = job
    rng = np.random.default_rng([SEED, list(PARTS).index(part), len(key), *key, chunk])
    return job, [PARTS[part](rng, *key) for _ in range(count)]


def jobs():
    work = [("equal", (m, n), 0, PAIR_DRAWS) for m in PAIR_SIZES for n in PAIR_SIZES]
    work += [("equal", sizes, 0, RUN_DRAWS) for sizes in RUNS]
    for key, total in SELECTIVE_USERS.items():
        work += [("selective", key, chunk, CHUNK) for chunk in range(total // CHUNK)]
    for blocks in SWEEP_SIZES:
        work += [("sweep", (blocks, 60), chunk, CHUNK) for chunk in range(SWEEP_USERS // CHUNK)]
    for blocks in LEVEL_USERS:
        for taps in (0, 1):
            work += [("levels", (blocks, taps), chunk, 1) for chunk in range(LEVEL_SUBFRAMES)]
    for snr_db in STEP_RATIOS:
        work += [("steps", (snr_db,), chunk, CHUNK) for chunk in range(STEP_USERS // CHUNK)]
    for snr_db in APART_RATIOS:
        for taps in (0, 1):
            work += [("apart", (snr_db, taps), chunk, 1) for chunk in range(APART_SUBFRAMES)]
    return work


@pytest.fixture(scope="module")
def trials():
    began = time.time()
    # fork, because a spawned worker cannot import this file by its name
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        done = pool.map(run_job, jobs(), chunksize=1)
    result = {}
    for (part, key, _, _), subframes in done:
        result.setdefault(part, {}).setdefault(key, []).extend(subframes)
    result["seconds"] = time.time() - began
    return result


def report(name, lines):
    os.makedirs(OUTPUT, exist_ok=True)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(OUTPUT, name), "w") as out:
        out.write(text)
    print(text)


def percent(part, whole):
    return "%d/%d (%.1f%%)" % (part, whole, 100.0 * part / whole) if whole else "0/0"


def listed(lines, limit=20):
    return lines[:limit] + (["and %d more" % (len(lines) - limit)] if len(lines) > limit else [])


def users_of(subframes):
    return [u for s in subframes for u in s["users"]]


def record_counts(users):
    counts = Counter(u["records"] for u in users)
    return ", ".join("%d: %d" % (n, counts[n]) for n in sorted(counts))


def equal_misses(subframes):
    return [s for s in subframes if s["records"] != len(s["sizes"]) or not all(u["separated"] for u in s["users"])]


def test_equal_level_pairs(trials):
    pairs = {key: value for key, value in trials["equal"].items() if len(key) == 2}
    misses = [s for value in pairs.values() for s in equal_misses(value)]
    lines = ["equal-level pairs at %.0f rms without noise, %d draws a pair, seed %d" % (EQUAL_RMS, PAIR_DRAWS, SEED),
             "pairs %d, subframes %d, wrong %d, most prefix searches in a subframe %d" % (
                 len(pairs), sum(len(v) for v in pairs.values()), len(misses),
                 max(s["prefix_searches"] for value in pairs.values() for s in value))]
    lines += listed(["miss %s at block %d: %s" % (s["sizes"], s["start"], [u["fields"] for u in s["users"]])
                     for s in misses])
    report("equal_pairs.txt", lines)
    assert len(pairs) == len(PAIR_SIZES) ** 2
    assert not any(s["budget_spent"] for value in pairs.values() for s in value)
    assert misses == []


def test_equal_level_runs(trials):
    runs = {key: value for key, value in trials["equal"].items() if len(key) > 2}
    lines = ["equal-level runs whose rest after the first user is no valid size, %d draws each, seed %d" % (
        RUN_DRAWS, SEED), "%-14s %6s" % ("sizes", "right")]
    misses = []
    for sizes in RUNS:
        wrong = equal_misses(runs[sizes])
        misses += wrong
        lines.append("%-14s %6s" % (" + ".join(map(str, sizes)), "%d/%d" % (RUN_DRAWS - len(wrong), RUN_DRAWS)))
    lines.append("most prefix searches in a subframe %d" % max(s["prefix_searches"] for v in runs.values() for s in v))
    lines += listed(["miss %s at block %d: %s" % (s["sizes"], s["start"], [u["fields"] for u in s["users"]])
                     for s in misses])
    report("equal_runs.txt", lines)
    assert not any(s["budget_spent"] for value in runs.values() for s in value)
    assert misses == []


def shares(users):
    counts = Counter(u["share"] for u in users if u["placed"])
    return ", ".join("%d: %d" % (n, counts[n]) for n in sorted(counts, reverse=True)[:4])


def test_three_tap_end_to_end(trials):
    lines = ["three-tap channel, one user a subframe, %d to %d rms, DET_THRESHOLD 0x%X, SPLIT_BUDGET 0x%X, seed %d" % (
        SELECTIVE_RMS + (SELECTIVE.det_threshold, SELECTIVE.split_budget, SEED))]
    short = []
    for (blocks, snr_db), subframes in trials["selective"].items():
        users = users_of(subframes)
        whole = [u for u in users if not u["faded"]]
        faded = [u for u in users if u["faded"]]
        decided = sum(u["decided"] for u in whole)
        lines.append("%d blocks at %d dB: %d users, %s with every block above the threshold" % (
            blocks, snr_db, len(users), percent(len(whole), len(users))))
        lines.append("  without a faded block: one confirmed record with the right fields %s, "
                     "and the right modulation %s" % (percent(sum(u["separated"] for u in whole), len(whole)),
                                                      percent(decided, len(whole))))
        lines.append("    records a user %s; highest shares %s; block ratio above 2 at %d boundaries, "
                     "level steps %d" % (record_counts(whole), shares(whole), sum(u["ratios"] for u in whole),
                                         sum(u["cuts"] for u in whole)))
        lines.append("  with a faded block: records a user %s; %d of %d records confirmed, %d users with "
                     "one right record" % (record_counts(faded), sum(u["confirmed"] for u in faded),
                                           sum(u["records"] for u in faded), sum(u["separated"] for u in faded)))
        spent = [s for s in subframes if s["users"][0]["faded"]]
        lines.append("    prefix searches %d, split budget used up in %s of their subframes" % (
            sum(s["prefix_searches"] for s in spent), percent(sum(s["budget_spent"] for s in spent), len(spent))))
        lines += ["    confirmed record of a faded user %s: %s" % (u["truth"], u["fields"])
                  for u in faded if u["confirmed"]]
        kept = sum(u["own_run"] for u in whole)
        lines.append("  without a faded block: kept whole by the detector %s" % percent(kept, len(whole)))
        required = SELECTIVE_REQUIRED.get((blocks, snr_db))
        if required is not None and decided < required * len(whole):
            short.append((blocks, snr_db, decided, len(whole)))
            lines += listed(["  miss %s: %s" % (u["truth"], u["fields"]) for u in whole if not u["decided"]])
        required = SELECTIVE_WHOLE.get((blocks, snr_db))
        if required is not None and kept < required * len(whole):
            short.append((blocks, snr_db, kept, len(whole)))
            lines += listed(["  cut %s: %s" % (u["truth"], u["fields"]) for u in whole if not u["own_run"]])
    report("three_tap.txt", lines)
    assert sorted(trials["selective"]) == sorted(SELECTIVE_USERS)
    assert short == []


def test_three_tap_sizes(trials):
    lines = ["three-tap channel at 60 dB by size, %d users a size, settings as above, seed %d" % (SWEEP_USERS, SEED),
             "%-6s %14s %12s %12s %14s %8s" % ("blocks", "none faded", "confirmed", "right mod", "share < 0x%X" % SHARE,
                                                "lowest")]
    for (blocks, _), subframes in sorted(trials["sweep"].items()):
        whole = [u for u in users_of(subframes) if not u["faded"]]
        low = [u["share"] for u in whole if u["placed"]]
        lines.append("%-6d %14s %12s %12s %14d %8s" % (
            blocks, "%d of %d" % (len(whole), SWEEP_USERS),
            "%.1f%%" % (100.0 * sum(u["separated"] for u in whole) / len(whole)),
            "%.1f%%" % (100.0 * sum(u["decided"] for u in whole) / len(whole)),
            sum(share < SHARE for share in low), min(low, default="none")))
    lines.append("confirmed and right mod count the users without a faded block")
    report("three_tap_sizes.txt", lines)
    assert sorted(trials["sweep"]) == [(blocks, 60) for blocks in SWEEP_SIZES]


def test_three_tap_weakest_block():
    rng = np.random.default_rng([SEED, len(PARTS)])
    lines = ["three-tap channel alone, weakest block of an allocation against its mean block energy, "
             "%d draws a size, seed %d" % (FADE_DRAWS, SEED),
             "%-6s %12s %12s %12s %10s" % ("blocks", "over 3 dB", "over 6 dB", "over 10 dB", "deepest")]
    for blocks in FADE_SIZES:
        depths = []
        for _ in range(FADE_DRAWS):
            user = three_tap(rng, gen_cases.User(blocks=blocks, starts=(0, 0)), 60)
            energy = np.abs(gen_cases.channel_response(user)) ** 2
            depths.append(-10 * math.log10(energy.reshape(blocks, 12).mean(axis=1).min()))
        depths = np.array(depths)
        lines.append("%-6d %12s %12s %12s %7.1f dB" % (
            (blocks,) + tuple("%.2f%%" % (100 * np.mean(depths > limit)) for limit in (3, 6, 10)) + (depths.max(),)))
    report("weakest_block.txt", lines)
    assert len(lines) == 2 + len(FADE_SIZES)


def test_levels_apart(trials):
    lines = ["alternating levels (%.0f to %.0f and %.0f to %.0f rms), DET_THRESHOLD 0x%X, seed %d" % (
        gen_cases.HIGH + gen_cases.LOW + (WORKLOAD.det_threshold, SEED)),
        "%-6s %-9s %5s %13s %13s %13s %13s %13s" % ("blocks", "channel", "users", "none faded", "own segment",
                                                     "own record", "confirmed", "right mod")]
    misses = []
    steps = []
    for (blocks, taps), subframes in sorted(trials["levels"].items()):
        users = users_of(subframes)
        counts = [sum(not u["faded"] for u in users)]
        counts += [sum(u[name] for u in users) for name in ("own_run", "placed", "separated", "decided")]
        lines.append("%-6d %-9s %5d" % (blocks, "three-tap" if taps else "flat", len(users))
                     + "".join(" %13s" % ("%.1f%%" % (100.0 * n / len(users))) for n in counts))
        if not taps:
            misses += [u for u in users if not u["separated"]]
        between = [b for s in subframes for b in s["boundaries"]]
        steps.append("%d blocks, %s: %d boundaries, block ratio above 2 at %s, level step at %s; "
                     "least block ratio %.2f, least jump 48 |de| / (E(b) + E(b-1)) %.2f, "
                     "least jump 22 |de| / (R(b) + R(b-1)) %.2f; "
                     "prefix searches %d, split budget used up in %d subframes" % (
                         blocks, "three-tap" if taps else "flat", len(between),
                         percent(sum(b[0] for b in between), len(between)),
                         percent(sum(b[1] for b in between), len(between)),
                         min(b[2] for b in between), min(b[3] for b in between), min(b[4] for b in between),
                         sum(s["prefix_searches"] for s in subframes), sum(s["budget_spent"] for s in subframes)))
    lines.append("own record: one record with the user's start and size; confirmed: and confirmed with the "
                 "right groups and shifts; right mod: and the right modulation")
    lines += steps
    lines += listed(["miss on the flat channel %s: %s" % (u["truth"], u["fields"]) for u in misses])
    report("levels.txt", lines)
    assert sorted(trials["levels"]) == sorted((b, t) for b in LEVEL_USERS for t in (0, 1))
    assert misses == []


def test_level_steps_low_ratio(trials):
    lines = ["%d-block users on a flat channel, %d to %d rms, DET_THRESHOLD 0x%X, seed %d" % (
        STEP_BLOCKS, SELECTIVE_RMS[0], SELECTIVE_RMS[1], WORKLOAD.det_threshold, SEED),
        "%4s %6s %16s %18s %12s %12s %12s  %s" % ("dB", "users", "block ratio > 2", "cut by a step", "own record",
                                                  "confirmed", "right mod", "highest shares")]
    for (snr_db,), subframes in sorted(trials["steps"].items()):
        users = users_of(subframes)
        lines.append("%4d %6d %16d %18s %12s %12s %12s  %s" % (
            snr_db, len(users), sum(u["ratios"] for u in users), percent(sum(u["cuts"] > 0 for u in users), len(users)),
            "%.1f%%" % (100.0 * sum(u["placed"] for u in users) / len(users)),
            "%.1f%%" % (100.0 * sum(u["separated"] for u in users) / len(users)),
            "%.1f%%" % (100.0 * sum(u["decided"] for u in users) / len(users)), shares(users)))
    lines.append("split budget used up in %d subframes" % sum(
        s["budget_spent"] for value in trials["steps"].values() for s in value))
    lines.append("run time with %d processes %.0f s" % (PROCESSES, trials["seconds"]))
    report("level_steps.txt", lines)
    assert sorted(trials["steps"]) == [(snr_db,) for snr_db in STEP_RATIOS]


def test_levels_apart_low_ratio(trials):
    lines = ["alternating levels (%.0f to %.0f and %.0f to %.0f rms), 16 users of 6 blocks a subframe, "
             "%d subframes a point, DET_THRESHOLD 0x%X, seed %d" % (
                 gen_cases.HIGH + gen_cases.LOW + (APART_SUBFRAMES, WORKLOAD.det_threshold, SEED)),
             "%4s %-9s %10s %16s %14s" % ("dB", "channel", "boundaries", "block ratio > 2", "level step")]
    for (snr_db, taps), subframes in sorted(trials["apart"].items()):
        between = [b for s in subframes for b in s["boundaries"]]
        lines.append("%4d %-9s %10d %16s %14s" % (
            snr_db, "three-tap" if taps else "flat", len(between), percent(sum(b[0] for b in between), len(between)),
            percent(sum(b[1] for b in between), len(between))))
    report("levels_apart.txt", lines)
    assert sorted(trials["apart"]) == sorted((r, t) for r in APART_RATIOS for t in (0, 1))
