#!/usr/bin/env python3
"""Scenarios and expected records for the job control testbench.

The testbench's metric model answers a search of blocks (b, n) in slot s as
follows: a user that starts at b with exactly n blocks and is present in s
gives its own (u, v, cs) with share 200 in slot 0, 190 in slot 1 and 210 for
a joint search; a user that only starts at b gives its (u, v, cs) with share
100; anything else gives u = b mod 30, v = 0, cs = n mod 12 and share 30.
The classifier model reports MOD = b mod 4 and EVM = 16 * passes + n mod 16.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from sfa_model import SEARCH_COST  # noqa: E402

SIZES = [1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36,
         40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96, 100]


def cut_sizes(n):
    pieces = []
    while n:
        k = max(v for v in SIZES if v <= n)
        pieces.append(k)
        n -= k
    return pieces


class Subframe:
    def __init__(self, joint=0, share=128, budget=0x100, enable=1):
        self.joint = joint
        self.share = share
        self.budget = budget
        self.enable = enable
        self.users = []
        self.runs = []

    def user(self, start, blocks, present=(1, 1), slot0=(0, 0, 0), slot1=(0, 0, 0)):
        self.users.append((start, blocks, present, slot0, slot1))

    def run(self, start, blocks, kind):
        self.runs.append((start, blocks, kind))


def search(sub, b, n, slot, joint):
    for start, blocks, present, slot0, slot1 in sub.users:
        if start == b and blocks == n and (present[slot] or joint):
            u, v, cs = slot0 if joint or slot == 0 else slot1
            return u, v, cs, 210 if joint else (200 if slot == 0 else 190)
    for start, blocks, present, slot0, slot1 in sub.users:
        if start == b:
            u, v, cs = slot0 if slot == 0 else slot1
            return u, v, cs, 100
    return b % 30, 0, n % 12, 30


def record(sub, index, b, n, result, kind, unconfirmed):
    single = kind != 0
    fields = {
        "start": b, "blocks": n, "mod": 0 if single else b % 4,
        "evm": 0 if single else (16 * 12 + n % 16) & 0xFF,
        "single": int(single), "slot": int(kind == 2), "unconfirmed": int(unconfirmed),
        "joint": int(sub.joint and not single), "subframe": index & 0xF,
    }
    slots = (0, 1) if kind == 0 else ((0,) if kind == 1 else (1,))
    fields["share"] = min(result[s][3] for s in slots)
    word = fields["start"] | fields["blocks"] << 7
    for s in slots:
        u, v, cs, _ = result[s]
        word |= (u | v << 5 | cs << 6) << (14 + 10 * s)
    word |= fields["mod"] << 34 | fields["evm"] << 36 | fields["share"] << 44
    word |= fields["single"] << 52 | fields["slot"] << 53 | fields["unconfirmed"] << 54
    word |= fields["joint"] << 55 | fields["subframe"] << 56
    return word


def two_slot_search(sub, b, n):
    if sub.joint:
        r = search(sub, b, n, 1, True)
        return {0: r, 1: r}
    return {0: search(sub, b, n, 0, False), 1: search(sub, b, n, 1, False)}


def split_run(sub, index, b, n, state):
    words = []
    while True:
        if n not in SIZES:
            for k in cut_sizes(n):
                words += split_run(sub, index, b, k, state)
                b += k
            return words
        result = two_slot_search(sub, b, n)
        if min(result[0][3], result[1][3]) >= sub.share:
            return words + [record(sub, index, b, n, result, 0, False)]
        found = None
        for k in sorted((v for v in SIZES if v < n), reverse=True):
            if SEARCH_COST[k] > state["left"]:
                break
            state["left"] -= SEARCH_COST[k]
            prefix = two_slot_search(sub, b, k)
            if min(prefix[0][3], prefix[1][3]) >= sub.share:
                found = (k, prefix)
                break
        if found is None:
            return words + [record(sub, index, b, n, result, 0, True)]
        k, prefix = found
        words.append(record(sub, index, b, k, prefix, 0, False))
        b += k
        n -= k


def expected(subframes):
    words = []
    for index, sub in enumerate(subframes):
        state = {"left": sub.budget}
        got = []
        for b, n, kind in sub.runs:
            if kind == 0:
                got += split_run(sub, index, b, n, state)
            else:
                slot = kind - 1
                r = search(sub, b, n, slot, False)
                result = {slot: r}
                got.append(record(sub, index, b, n, result, kind, r[3] < sub.share))
        if not got:
            got = [(index & 0xF) << 56]
        got[-1] |= 1 << 60
        words += got
    return words


def scenarios():
    subs = []

    s = Subframe()
    s.user(10, 6, slot0=(3, 1, 4), slot1=(7, 0, 9))
    s.run(10, 6, 0)
    s.user(40, 2, present=(0, 1), slot1=(12, 0, 5))
    s.run(40, 2, 2)
    s.run(97, 1, 1)
    subs.append(s)

    # adjacent users of 4 and 6 blocks merged into one run of 10
    s = Subframe()
    s.user(0, 4, slot0=(1, 0, 2), slot1=(2, 0, 3))
    s.user(4, 6, slot0=(5, 1, 6), slot1=(8, 1, 11))
    s.run(0, 10, 0)
    subs.append(s)

    s = Subframe()
    subs.append(s)

    # a remainder of 7 after a confirmed prefix of 20 is cut into 6 + 1
    s = Subframe()
    s.user(20, 20, slot0=(9, 1, 1), slot1=(10, 0, 2))
    s.user(40, 4, slot0=(11, 0, 3), slot1=(13, 1, 4))
    s.user(44, 2, slot0=(14, 0, 5), slot1=(15, 0, 6))
    s.run(20, 27, 0)
    subs.append(s)

    s = Subframe(joint=1)
    s.user(30, 12, slot0=(21, 1, 7), slot1=(22, 0, 8))
    s.run(30, 12, 0)
    s.run(60, 1, 2)
    subs.append(s)

    # without a split budget the merged run is reported unconfirmed
    s = Subframe(budget=0)
    s.user(50, 4, slot0=(1, 0, 2), slot1=(2, 0, 3))
    s.user(54, 6, slot0=(5, 1, 6), slot1=(8, 1, 11))
    s.run(50, 10, 0)
    subs.append(s)

    # One unit short of what splitting 4 + 6 costs, the budget pays for the
    # prefixes of 9, 8, 6 and 5 blocks but not 4, and the run is reported
    # unconfirmed. With a pair's cost more, the first run is split and the
    # second stops at the same prefix.
    pair = sum(SEARCH_COST[k] for k in (9, 8, 6, 5, 4))
    for budget, first in ((pair - 1, 50), (2 * pair - 1, 0)):
        s = Subframe(budget=budget)
        for start in range(first, 100, 20)[:2]:
            s.user(start, 4, slot0=(start % 30, 0, 2), slot1=(2, 0, 3))
            s.user(start + 4, 6, slot0=(5, 1, 6), slot1=(8, 1, start % 12))
            s.run(start, 10, 0)
        subs.append(s)

    s = Subframe(share=0)
    for k in range(8):
        s.user(12 * k, 1, slot0=(k, 0, k), slot1=(k + 1, 0, k + 2))
        s.run(12 * k, 1, 0)
    subs.append(s)
    return subs


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    subs = scenarios()
    lines = []
    for sub in subs:
        settings = sub.enable | sub.joint << 1 | 10 << 6 | 0x10000 << 10 | sub.share << 33 | sub.budget << 41
        lines.append(f"S {settings:x} {len(sub.users):x} {len(sub.runs):x}")
        for start, blocks, present, slot0, slot1 in sub.users:
            lines.append("U " + " ".join(f"{v:x}" for v in (start, blocks, *present, *slot0, *slot1)))
        for start, blocks, kind in sub.runs:
            lines.append(f"R {start:x} {blocks:x} {kind:x}")
    (folder / "scenario.txt").write_text("\n".join(lines) + "\n")
    words = expected(subs)
    (folder / "records.hex").write_text("".join(f"{w:016x}\n" for w in words))
    print(f"{len(subs)} subframes, {len(words)} records")


if __name__ == "__main__":
    main()
