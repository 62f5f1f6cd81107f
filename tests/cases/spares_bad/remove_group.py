#!/usr/bin/env python3
"""Writes a placed DEF without the spare group nearest its least covered
site, so that the site loses its group."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_floorplan  # noqa: E402

path = sys.argv[1]
design = check_floorplan.read_def(path)
sizes = check_floorplan.lef_sizes()
groups = sorted(check_floorplan.spare_groups(design, sizes).items())
if not groups:
    sys.exit("remove_group: no spare groups in the layout")
outlines = [(group, check_floorplan.group_outline(members, sizes)) for group, members in groups]
xs, ys, nearest, owner = check_floorplan.site_reach(design, outlines)
gone = outlines[int(owner[int(nearest.argmax())])][0]
for line in Path(path).read_text().splitlines(keepends=True):
    if not re.match(rf"\s*- {gone}_", line):
        sys.stdout.write(line)
print(f"remove_group: {gone} left out", file=sys.stderr)
