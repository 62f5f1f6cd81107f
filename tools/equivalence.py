#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL in functional mode (scan_en = 0)."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32"]


def libraries():
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found += sorted(KIT.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))[:1]
        found.append(KIT / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    found += [KIT / f"{macro}.lib" for macro in MACROS]
    return [str(path) for path in found]


def without_scan_outputs(source, target):
    # the chains drive scan_out, which the RTL ties low: the port becomes a wire.
    text = source.read_text()
    header, body = text.split(";", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", body, count=1)
    target.write_text(header + ";" + body)


def with_aliases(netlist, aliases):
    # A metal-only change builds new registers from spare flops, which keep
    # their spare names; each takes the name of the register that it holds,
    # as listed by the metal stage (spare, master, register), so that the
    # registers pair by name as the others do.
    text = netlist.read_text()
    renamed = 0
    for line in aliases.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"equivalence: unparsed alias line: {line!r}")
        spare, master, register = fields
        if not master.startswith(("SDFH", "DFF")):
            continue
        text, count = re.subn(rf"(\b{re.escape(master)}\s+){re.escape(spare)}(\s*\()",
                              lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"equivalence: spare flop {spare} found {count} times in {netlist}")
        renamed += 1
    if renamed == 0:
        sys.exit(f"equivalence: no spare flop in {aliases}")
    print(f"equivalence: {renamed} spare flops take their registers' names")
    netlist.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="sfa")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--mode", default="reset")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--alias", help="spares that a metal-only change uses: spare, master, register")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.out))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    without_scan_outputs(Path(args.netlist), inputs / "net.v")
    if args.alias:
        with_aliases(inputs / "net.v", Path(args.alias))
    shutil.copytree(args.stages, inputs / "stages")
    libs = libraries()

    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.findings"), "--remove-port", "scan_out"]
    for lib in libs:
        reference += ["--lib", lib]
    for setting in args.parameter:
        reference += ["-G", setting]
    reference += [os.path.realpath(path) for path in args.rtl]
    subprocess.run(reference, check=True, stdout=subprocess.DEVNULL)

    # an x of the reference (a read past the end of a table) must let any
    # value pass, or no netlist can match it; the findings name each one.
    unknowns = [line.strip() for line in (inputs / "ref.findings").read_text().splitlines()
                if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in unknowns:
        print(f"equivalence: the reference holds an unknown: {line}")
    golden_x = "dont_care" if unknowns else "free"

    job = work / "job.yaml"
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job.write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        f"verilog_design1_top: '{args.top}'\n"
        f"verilog_design2_top: '{args.top}'\n"
        f"liberty_files: [{quoted}]\n"
        f"mode: {args.mode}\n"
        f"golden_x: {golden_x}\n"
        "coarse_cells: true\n"
        "clock: ['clk', 'apb_pclk']\n"
        "reset: {rst_n: 0, apb_presetn: 0}\n"
        f"reset_cycles: {args.reset_cycles}\n"
        "control_rule: off\n"
        "constants: {scan_en: 0, scan_mode: 0}\n"
        "hints: ['in/stages']\n"
        f"threads: {args.threads}\n"
        "budget_wall_s: 3000\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n"
    )
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck exit {result.returncode} (0 is equal), report in {work}/report.json")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
