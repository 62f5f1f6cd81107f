#!/usr/bin/env python3
"""Cell count and area of a flat netlist by unit (the first level of each instance name)."""
import collections
import gzip
import re
import sys
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7")


def cell_areas():
    areas = {}
    for lef in list((KIT / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + list((KIT / "lef").glob("fake*.lef")):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    areas = cell_areas()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    counts = collections.Counter()
    area = collections.Counter()
    for line in Path(sys.argv[1]).read_text().splitlines():
        found = instance.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = found.groups()
        if master not in areas:
            sys.exit(f"unit_counts: no size for cell {master}")
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        unit = re.sub(r"\[\d+\]$", "", unit)
        counts[unit] += 1
        area[unit] += areas[master]
    print(f"{'unit':<24} {'cells':>8} {'area_um2':>10}")
    for unit in sorted(counts, key=lambda u: -counts[u]):
        print(f"{unit:<24} {counts[unit]:>8} {area[unit]:>10.1f}")
    print(f"{'total':<24} {sum(counts.values()):>8} {sum(area.values()):>10.1f}")


if __name__ == "__main__":
    main()
