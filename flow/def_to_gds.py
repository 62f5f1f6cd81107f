#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts placed as instances."""

import argparse
import os
import re
import sys

import klayout.db as db

VTS = ("L", "R", "SL")
MACROS = ("fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32")


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="sfa")
    parser.add_argument("--allow-empty", default=r"fake(ram|regfile).*",
                        help="cells that may have no layout (the memory macros are black boxes)")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech_lef = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    macro_lefs = [os.path.join(kit, "lef", f"{macro}.lef") for macro in MACROS]
    cell_gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]

    # The technology's layer map and DEF options, with the LEF files given
    # by absolute path, since the .lyt names them from the DEF's folder and
    # a wrong folder loses the vias with only a warning.
    tech = db.Technology()
    tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def-to-gds: FAIL no top cell {args.top} in {args.def_file}")

    # the abstracts of the LEF give way to the kit's layouts
    abstracts = set()
    for lef in cell_lefs + macro_lefs:
        abstracts |= lef_macros(lef)
    for cell in layout.each_cell():
        if cell.name in abstracts:
            cell.clear()
    for gds in cell_gds:
        layout.read(gds)

    # library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() not in used]:
        layout.prune_cell(index, -1)

    allowed = re.compile(args.allow_empty)
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not allowed.fullmatch(layout.cell(index).name)]
    if empty:
        sys.exit(f"def-to-gds: FAIL {len(empty)} cells have no layout, first {sorted(empty)[:5]}")
    if len(layout.top_cells()) != 1:
        names = [cell.name for cell in layout.top_cells()]
        sys.exit(f"def-to-gds: FAIL top cells {names}")

    layout.write(args.gds_file)
    print(f"def-to-gds: wrote {args.gds_file}, {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
