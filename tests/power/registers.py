#!/usr/bin/env python3
"""List the registers of the RTL, one line each: instance path, variable, bits.

Generated from the design's files by Yosys (read_slang, proc, flatten); the
memory models of the macros and the gate cells are left out.
"""
import json
import subprocess
import sys
import tempfile
from pathlib import Path

root = Path(__file__).resolve().parents[2]
rtl = Path(sys.argv[1]) if len(sys.argv) > 1 else root / "rtl"
out = Path(sys.argv[2]) if len(sys.argv) > 2 else None
design = json.load(open(root / "design.json"))
files = [str(rtl / Path(name).name) for name in design["files"]]
files += sorted(str(path) for path in (rtl / "macros").glob("*.sv"))

with tempfile.TemporaryDirectory() as folder:
    netlist = Path(folder) / "registers.json"
    script = (f"read_slang {' '.join(files)} --top sfa; hierarchy -top sfa; proc; flatten; opt_clean; "
              f"write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    module = json.load(open(netlist))["modules"]["sfa"]

registers = {}
for name, cell in module["cells"].items():
    if "dff" not in cell["type"]:
        continue
    if not name.startswith("$driver$"):
        raise SystemExit(f"unexpected register name {name}")
    path = name[len("$driver$"):]
    width = int(cell["parameters"]["WIDTH"], 2)
    registers[path] = registers.get(path, 0) + width
for name, memory in module.get("memories", {}).items():
    path = name.lstrip("\\")
    if path.startswith("$"):
        raise SystemExit(f"unexpected memory name {name}")
    registers[path] = int(memory["width"]) * int(memory["size"])

variables = {}
for path, width in registers.items():
    if ".u_macro." in path or ".u_icg." in path:
        continue
    scope, _, name = path.rpartition(".")
    key = (scope or ".", name.split("[")[0])
    variables[key] = variables.get(key, 0) + width
lines = [f"{scope} {name} {width}" for (scope, name), width in sorted(variables.items())]
text = "\n".join(lines) + "\n"
if out:
    out.write_text(text)
else:
    sys.stdout.write(text)
