#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LINE = re.compile(r"^(PORT|GATE) (\S+) (\d+) (\d+)$")


def read_bounds(path, misses):
    bounds = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] == "gate":
            if fields[0] != "gate":
                misses.append(f"{path}:{number}: unparsed line {line!r}")
            continue
        try:
            bounds.append((fields[0], float(fields[1])))
        except ValueError:
            misses.append(f"{path}:{number}: unparsed bound {fields[1]!r}")
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bounds", required=True, help="gate name pattern and largest open share in percent")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--case", default=str(ROOT / "tests/cases/workload"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--table", help="file that receives each gate's open share")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    rtl = out / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    if args.patch:
        subprocess.run(["patch", "-p1", "--quiet", "-i", str(Path(args.patch).resolve())], cwd=out, check=True)

    sources = [rtl / "sfa_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "sfa_pkg.sv")
    sources += sorted(rtl.glob("macros/*.sv"))
    sources += [ROOT / "tests/trace/tb_sfa_trace.sv", ROOT / "tests/gates/gate_monitors.sv"]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ps/1ps", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "tb_sfa_trace",
         "-GLANES=1", "--Mdir", str(out / "obj")] + [str(s) for s in sources],
        capture_output=True, text=True, timeout=1800)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stderr[-2000:])
        print("gate-activity: FAIL the bench did not build")
        sys.exit(1)
    run = subprocess.run([str(out / "obj/Vtb_sfa_trace"), "+verilator+rand+reset+2", "+verilator+seed+1",
                          f"+case={Path(args.case).resolve()}"], cwd=out, capture_output=True, text=True,
                         timeout=1800)
    (out / "run.log").write_text(run.stdout + run.stderr)

    misses = []
    ports = {}
    gates = {}
    for line in run.stdout.splitlines():
        match = LINE.match(line)
        if match:
            kind, name, first, second = match.groups()
            name = name.removeprefix("tb_sfa_trace.dut.")
            (ports if kind == "PORT" else gates)[name] = (int(first), int(second))
    finished = any(line.startswith("TRACE ") for line in run.stdout.splitlines())
    if run.returncode or not finished:
        misses.append(f"the workload did not finish (exit {run.returncode}), see {out}/run.log")
    if len(ports) < 34:
        misses.append(f"{len(ports)} macro ports seen, 34 expected")
    for name, (accesses, edges) in sorted(ports.items()):
        if accesses != edges:
            misses.append(f"{name}: {edges} clock edges for {accesses} accesses")

    bounds = read_bounds(Path(args.bounds), misses)
    used = set()
    rows = []
    for name, (cycles, edges) in sorted(gates.items()):
        gate = name.removesuffix(".u_gate_monitor")
        share = 100.0 * edges / cycles if cycles else 100.0
        limit = next(((pattern, bound) for pattern, bound in bounds if re.fullmatch(pattern, gate)), None)
        rows.append(f"{gate}\t{share:.2f}\t{'' if limit is None else limit[1]}")
        if limit is None:
            misses.append(f"{gate}: no bound")
            continue
        used.add(limit[0])
        if share > limit[1]:
            misses.append(f"{gate}: open in {share:.2f}% of cycles, bound {limit[1]}%")
    for pattern, _ in bounds:
        if pattern not in used:
            misses.append(f"bound {pattern} matches no gate")
    if not gates:
        misses.append("no gate seen")
    if args.table:
        Path(args.table).write_text("gate\topen_percent\tbound\n" + "\n".join(rows) + "\n")

    for miss in misses[:20]:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"gate-activity: {verdict} {len(ports)} macro ports, {len(gates)} gates, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
