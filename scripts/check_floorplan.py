#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

KIT = Path("/opt/orfs/flow/platforms/asap7/lef")
BUFFER = "fakeram7_256x256"
BANK = "fakeregfile_128x64"
MACROS = (BUFFER, BANK, "fakeram_256x128", "fakeram7_256x32")

UTILIZATION = (52.5, 53.5)
ASPECT = (1.25, 1.35)
CHANNEL = (24.0, 28.0)
STRIP = (30.0, 40.0)
HALO = 2.0
# outline frozen at RTL freeze: die and core, um
FROZEN_DIE = (354.24, 273.78)
FROZEN_CORE = (349.92, 269.46)
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
PIN_SIDES = {"west": ("clk", "rst_n", "re_"), "east": ("rpt_",), "north": ("apb_",), "south": ("scan_",)}
# DEF orientations: N = R0, S = R180, FN = MY, FS = MX; the LEF pins are on the west edge
PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}

# spare cells: the content of each group, the reach from every site, the
# share of the placed cells, and the pclk flops near the APB registers
SPARE_GROUP = {"TIELOx1": 1, "INVx2": 2, "NAND2x1": 1, "NOR2x1": 1, "AOI21x1": 1, "OAI21x1": 1, "AO21x1": 1,
               "OA21x2": 1, "XOR2x1": 1, "BUFx4f": 1, "SDFHx1": 2}
SPARE_REACH = 30.0
SPARE_SHARE = (0.8, 1.3)
SPARE_PCLK_FLOPS = 6
SPARE_PCLK_DISTANCE = 60.0

failures = []


def fail(message):
    failures.append(message)


def lef_sizes():
    sizes = {}
    for lef in list(KIT.glob("asap7sc7p5t_28_*_1x_*.lef")) + [KIT / f"{m}.lef" for m in MACROS]:
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "soft": [], "supply_layers": set()}
    section = None
    pin = None
    unit = 1000.0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            unit = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) / unit for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = numbers
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x / unit, y / unit, (x + count * step) / unit))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                design["components"][words[1].replace("\\", "")] = {
                    "master": words[2], "x": int(found.group(2)) / unit,
                    "y": int(found.group(3)) / unit, "orient": found.group(4)}
            else:
                design["components"][words[1].replace("\\", "")] = {"master": words[2], "x": None}
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "layers": set(), "special": "SPECIAL" in words}
                design["pins"][pin["name"]] = pin
            if "LAYER" in words:
                pin["layers"].add(words[words.index("LAYER") + 1])
            found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                pin["x"], pin["y"] = int(found.group(2)) / unit, int(found.group(3)) / unit
        elif section == "BLOCKAGES" and "SOFT" in words:
            numbers = [int(w) / unit for w in words if re.fullmatch(r"-?\d+", w)]
            design["soft"].append(numbers[:4])
        elif section == "SPECIALNETS":
            # A wire has two points, a via one point and a via name. The short
            # DRCFILL pads on the layers between belong to the via stacks.
            found = re.search(r"(?:ROUTED|NEW) (M\d+) \d+ .*\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if found:
                ends = [found.group(i) for i in range(2, 6)]
                ends[2] = ends[0] if ends[2] == "*" else ends[2]
                ends[3] = ends[1] if ends[3] == "*" else ends[3]
                x0, y0, x1, y1 = (int(v) / unit for v in ends)
                if "DRCFILL" not in words or abs(x1 - x0) + abs(y1 - y0) > 1.0:
                    design["supply_layers"].add(found.group(1))
    return design


def synthesized_area(netlist, sizes):
    area = 0.0
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = instance.match(line)
        if found and found.group(1) in sizes and found.group(1) not in MACROS:
            width, height = sizes[found.group(1)]
            area += width * height
    return area


def check_layout(design, sizes, synth_area, legal):
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + 0.27
    macros = {n: c for n, c in design["components"].items() if c["master"] in MACROS}
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        macro["box"] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
    # the rows stop at the macros' halos, so the core's edges are the macros' where they are flush
    left = min([left] + [m["box"][0] for m in macros.values()])
    right = max([right] + [m["box"][2] for m in macros.values()])
    bottom = min([bottom] + [m["box"][1] for m in macros.values()])
    top = max([top] + [m["box"][3] for m in macros.values()])
    width, height = right - left, top - bottom

    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, {die_size[0] * die_size[1]:.0f} um2")
    if any(abs(a - b) > 0.001 for a, b in zip(die_size, FROZEN_DIE)):
        fail(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um is not the frozen "
             f"{FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")
    if any(abs(a - b) > 0.001 for a, b in zip((width, height), FROZEN_CORE)):
        fail(f"core {width:.2f} x {height:.2f} um is not the frozen "
             f"{FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um")

    # utilization at the start: synthesized cells, taps and macros over the core
    taps = sum(1 for c in design["components"].values() if c["master"].startswith("TAPCELL"))
    tap_area = taps * sizes["TAPCELL_ASAP7_75t_R"][0] * sizes["TAPCELL_ASAP7_75t_R"][1]
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros.values())
    utilization = 100.0 * (synth_area + tap_area + macro_area) / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, "
          f"starting utilization {utilization:.2f}%")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"starting utilization {utilization:.2f}% is outside {UTILIZATION}")
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        fail(f"aspect {width / height:.3f} is outside {ASPECT}")
    if len(macros) != 24:
        fail(f"{len(macros)} macros, 24 expected")

    # macro orientation and facing pin edges
    for name, macro in macros.items():
        if macro["orient"] not in PIN_EDGE:
            fail(f"macro {name} is turned to {macro['orient']}")
    buffers = [m for m in macros.values() if m["master"] == BUFFER]
    rows = {"north": [m for m in buffers if abs(m["box"][3] - top) < 0.1],
            "south": [m for m in buffers if abs(m["box"][1] - bottom) < 0.1]}
    buffer_right = 0.0
    for row, members in rows.items():
        if len(members) != 6:
            fail(f"{row} row holds {len(members)} buffer macros, 6 expected")
            continue
        members.sort(key=lambda m: m["box"][0])
        buffer_right = max(buffer_right, members[-1]["box"][2])
        for pair in range(3):
            west, east = members[2 * pair], members[2 * pair + 1]
            if PIN_EDGE.get(west["orient"]) != "east" or PIN_EDGE.get(east["orient"]) != "west":
                fail(f"{row} pair {pair}: pin edges do not face across the channel")
            channel = east["box"][0] - west["box"][2]
            if not CHANNEL[0] - 0.01 <= channel <= CHANNEL[1] + 0.01:
                fail(f"{row} pair {pair}: channel {channel:.2f} um is outside {CHANNEL}")
            middle_x = (west["box"][2] + east["box"][0]) / 2
            middle_y = (west["box"][1] + west["box"][3]) / 2
            if not any(b[0] <= middle_x <= b[2] and b[1] <= middle_y + 14 and b[3] >= middle_y - 14
                       for b in design["soft"]):
                fail(f"{row} pair {pair}: no soft blockage keeps the channel")
        flips = {"north": {"S", "FS"}, "south": {"N", "FN"}}[row]
        if {m["orient"] for m in members} != flips:
            fail(f"{row} row orientations {sorted({m['orient'] for m in members})}, expected {sorted(flips)}")
    strip = right - buffer_right
    if not STRIP[0] - 0.01 <= strip <= STRIP[1] + 0.01:
        fail(f"east strip {strip:.2f} um is outside {STRIP}")
    if len(design["soft"]) < 8:
        fail(f"{len(design['soft'])} soft blockages: six channels and two ECO reserves expected")

    # halos: no row within 2 um of a macro, and once legal no cell either
    boxes = [m["box"] for m in macros.values()]
    for x0, y0, x1 in design["rows"]:
        for box in boxes:
            if (x0 < box[2] + HALO - 0.01 and x1 > box[0] - HALO + 0.01
                    and y0 < box[3] + HALO - 0.01 and y0 + 0.27 > box[1] - HALO + 0.01):
                fail(f"row at ({x0:.2f}, {y0:.2f}) enters a macro's halo")
                break
    for name, cell in design["components"].items():
        if not legal:
            break
        if cell["master"] in MACROS or cell["master"] not in sizes:
            continue
        if cell["x"] is None:
            fail(f"cell {name} is not placed")
            continue
        cw, ch = sizes[cell["master"]]
        for box in boxes:
            if (cell["x"] < box[2] + HALO - 0.01 and cell["x"] + cw > box[0] - HALO + 0.01
                    and cell["y"] < box[3] + HALO - 0.01 and cell["y"] + ch > box[1] - HALO + 0.01):
                fail(f"cell {name} lies inside a macro's halo")
                break

    # pins: sides and layers; the clock enters in the band
    die = design["die"]
    band = (min(m["box"][3] for m in rows["south"]), max(m["box"][1] for m in rows["north"]))
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layers"] != {"M9"}:
                fail(f"supply pin {name} on {sorted(pin['layers'])}, M9 expected")
            continue
        side = min((abs(pin["x"] - die[0]), "west"), (abs(pin["x"] - die[2]), "east"),
                   (abs(pin["y"] - die[1]), "south"), (abs(pin["y"] - die[3]), "north"))[1]
        wanted = [s for s, prefixes in PIN_SIDES.items()
                  if any(name == p or name.startswith(p) for p in prefixes)]
        if wanted != [side]:
            fail(f"pin {name} is on the {side} edge, {wanted} expected")
        if not pin["layers"] <= SIGNAL_LAYERS:
            fail(f"pin {name} on {sorted(pin['layers'])}")
    clock = design["pins"].get("clk")
    if clock and not band[0] <= clock["y"] <= band[1]:
        fail(f"clk enters at y = {clock['y']:.2f} um, outside the band {band}")

    if not design["supply_layers"] <= SUPPLY_LAYERS:
        fail(f"supply wires on {sorted(design['supply_layers'] - SUPPLY_LAYERS)}")


def check_chains(design, chain_file):
    chains = {}
    with open(chain_file) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    if sorted(chains) != list(range(8)):
        fail(f"scan chains {sorted(chains)}, 0 to 7 expected")
        return
    for chain, members in chains.items():
        clocks = {m["clock"] for m in members}
        wanted = {"pclk"} if chain == 7 else {"clk"}
        if clocks != wanted:
            fail(f"chain {chain} shifts on {sorted(clocks)}, {sorted(wanted)} expected")
    lengths = [len(chains[c]) for c in range(7)]
    print(f"chains: {lengths + [len(chains[7])]} flops")
    if max(lengths) - min(lengths) > 1:
        fail(f"clk chains are not balanced: {lengths}")
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    stitched = [m["instance"] for members in chains.values() for m in members]
    if len(stitched) != len(set(stitched)):
        fail(f"{len(stitched) - len(set(stitched))} flops stand in two chains")
    if set(stitched) != scan_flops:
        fail(f"{len(scan_flops - set(stitched))} scan flops in no chain, "
             f"{len(set(stitched) - scan_flops)} chain members that are no scan flop")


def site_reach(design, groups):
    """Each site of every row, every 0.5 um, with its distance to the nearest group's centre."""
    xs, ys = [], []
    for x0, y0, x1 in design["rows"]:
        line = np.arange(x0 + 0.25, x1, 0.5)
        xs.append(line)
        ys.append(np.full(line.shape, y0 + 0.135))
    xs, ys = np.concatenate(xs), np.concatenate(ys)
    nearest = np.full(xs.shape, np.inf)
    owner = np.zeros(xs.shape, dtype=int)
    for index, (group, (x0, y0, x1, y1)) in enumerate(groups):
        distance = np.abs(xs - (x0 + x1) / 2) + np.abs(ys - (y0 + y1) / 2)
        owner = np.where(distance < nearest, index, owner)
        nearest = np.minimum(nearest, distance)
    return xs, ys, nearest, owner


def spare_groups(design, sizes):
    groups = {}
    for name, cell in design["components"].items():
        found = re.fullmatch(r"(spare_\d+)_\w+", name)
        if found:
            groups.setdefault(found.group(1), []).append((name, cell))
    return groups


def group_outline(members, sizes):
    """The outline of a group's cells, whose centre its reach is measured from."""
    return (min(cell["x"] for name, cell in members), min(cell["y"] for name, cell in members),
            max(cell["x"] + sizes[cell["master"]][0] for name, cell in members),
            max(cell["y"] + sizes[cell["master"]][1] for name, cell in members))


def check_spares(design, sizes, chain_file):
    groups = spare_groups(design, sizes)
    if not groups:
        fail("no spare cells")
        return
    counts = {}
    centres = []
    for group, members in sorted(groups.items()):
        content = {}
        for name, cell in members:
            kind = re.sub(r"_ASAP7_75t_\w+$", "", cell["master"])
            content[kind] = content.get(kind, 0) + 1
            counts[kind] = counts.get(kind, 0) + 1
        if content != SPARE_GROUP:
            fail(f"spare group {group} holds {dict(sorted(content.items()))}")
        if any(cell["x"] is None for name, cell in members):
            fail(f"spare group {group} is not placed")
            continue
        centres.append((group, group_outline(members, sizes)))
    placed = sum(1 for c in design["components"].values()
                 if c["master"] in sizes and c["master"] not in MACROS
                 and not re.match(r"(FILLER|DECAP|TAPCELL)", c["master"]))
    spare_cells = sum(counts.values())
    share = 100.0 * spare_cells / placed
    print(f"spares: {len(groups)} groups, {spare_cells} cells, {share:.2f}% of {placed} placed cells")
    print("spares by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fail(f"spare cells are {share:.2f}% of the placed cells, outside {SPARE_SHARE}")

    xs, ys, nearest, owner = site_reach(design, centres)
    worst = int(np.argmax(nearest))
    print(f"spares: farthest site ({xs[worst]:.2f}, {ys[worst]:.2f}) um is {nearest[worst]:.1f} um from a group")
    far = int(np.count_nonzero(nearest > SPARE_REACH))
    if far:
        fail(f"{far} sites farther than {SPARE_REACH:.0f} um from a spare group, the farthest "
             f"({xs[worst]:.2f}, {ys[worst]:.2f}) um at {nearest[worst]:.1f} um")

    # the pclk spare flops are those on chain 7
    apb = []
    pclk_groups = []
    with open(chain_file) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["chain"] != "7":
                continue
            cell = design["components"].get(row["instance"])
            if cell is None or cell["x"] is None:
                continue
            found = re.fullmatch(r"(spare_\d+)_\w+", row["instance"])
            if found:
                pclk_groups.append(found.group(1))
            else:
                apb.append((cell["x"], cell["y"]))
    if len(pclk_groups) < SPARE_PCLK_FLOPS or not apb:
        fail(f"{len(pclk_groups)} spare flops on pclk, at least {SPARE_PCLK_FLOPS} expected")
        return
    ax = sum(p[0] for p in apb) / len(apb)
    ay = sum(p[1] for p in apb) / len(apb)
    where = {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in centres}
    distances = sorted(abs(where[g][0] - ax) + abs(where[g][1] - ay) for g in pclk_groups)
    print(f"spares: {len(pclk_groups)} flops on pclk, {distances[0]:.1f} to {distances[-1]:.1f} um "
          f"from the APB registers' centre ({ax:.1f}, {ay:.1f}) um")
    if distances[-1] > SPARE_PCLK_DISTANCE:
        fail(f"a spare flop on pclk stands {distances[-1]:.1f} um from the APB registers, over "
             f"{SPARE_PCLK_DISTANCE:.0f} um")


def check_settings(settings, pdn):
    found = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", Path(settings).read_text())
    if not found or f"M{int(found.group(2)[1:])}" not in SIGNAL_LAYERS or int(found.group(1)[1:]) < 1:
        fail("the flow's signal layers are not within M1 to M7")
    for line in Path(pdn).read_text().splitlines():
        found = re.search(r"add_pdn_stripe .*-layer\s+(M\d+)", line)
        if found:
            layer = found.group(1)
            follows = "-followpins" in line
            if (follows and layer not in ("M1", "M2")) or (not follows and layer not in ("M8", "M9")):
                fail(f"supply straps on {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legal yet: only the rows are held to the halos")
    args = parser.parse_args()

    sizes = lef_sizes()
    for path in (args.def_file, args.synth, args.chains, args.settings, args.pdn):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    if not failures:
        design = read_def(args.def_file)
        check_layout(design, sizes, synthesized_area(args.synth, sizes), not args.global_placement)
        check_chains(design, args.chains)
        check_spares(design, sizes, args.chains)
        check_settings(args.settings, args.pdn)
    for message in failures:
        print(f"FAIL {message}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} misses")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
