#!/usr/bin/env python3
"""Case folders for the split budget harness, built with the case generator.

costs: a 100-block user whose pilots match no base sequence, with SPLIT_BUDGET
0xFFFF, in normal and in joint mode, so that every prefix size is searched.
figures: the single subframes of the cycle table, each driven alone.
"""

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import sfa_model as model  # noqa: E402

WIDE = 0xFFFF


def costs(rng):
    subframes = []
    for joint in (False, True):
        settings = model.Settings(gen_cases.CTRL_ENABLE | (2 if joint else 0), 0x00010000,
                                  gen_cases.SHARE_THRESHOLD, WIDE)
        user = gen_cases.random_user(rng, 100, 0, kind="unmatched")
        subframes.append(gen_cases.Subframe([user], settings,
                                            note="100 blocks that match no sequence, %s mode, budget 0xFFFF" % (
                                                "joint" if joint else "normal")))
    return subframes


def figures(rng):
    plan = [([], "no allocation")]
    for blocks in (1, 6, 64, 96, 100):
        plan.append(([gen_cases.random_user(rng, blocks, 0)], "one allocation of %d blocks" % blocks))
    plan.append((gen_cases.alternate(rng, [96, 1, 1, 1, 1]), "96 blocks and four of 1 block"))
    plan.append(([gen_cases.random_user(rng, 100, 0, kind="unmatched")],
                 "100 blocks that match no sequence, reset budget"))
    return [gen_cases.Subframe(users, gen_cases.make_settings(), note=note) for users, note in plan]


SETS = {"costs": (201, costs), "figures": (202, figures)}


def main():
    out = sys.argv[1]
    names = sys.argv[2:] or list(SETS)
    os.makedirs(out, exist_ok=True)
    gen_cases.write_twiddle(out)
    failed = 0
    for name in names:
        gen_cases.CASES[name] = SETS[name]
        result = gen_cases.build_case(name)
        gen_cases.write_case(result, out)
        print("%s: %d subframes, %d records, %d mismatches" % (
            name, len(result["subframes"]), len(result["records"]), len(result["problems"])))
        for problem in result["problems"]:
            print("  " + problem)
        failed += bool(result["problems"])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
