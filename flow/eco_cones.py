#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Registers, macros and ports match by name. Both netlists are simulated with
the same random values on them, and a net of the patched netlist matches a
base net with the same response. Every endpoint whose response differs (a
register's or macro's input pin) gets the patched netlist's fan-in cone down
to matched nets, and new registers come in whole. The result is a Tcl file
of database edits for the ECO stage.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7")
MACROS = ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
# Random patterns a net is simulated with. A response with fewer ones or
# zeros than the margin is too close to a constant to identify a net by.
PATTERNS = 8192
MARGIN = 256


def lef_directions():
    directions = {}
    files = list((KIT / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + [KIT / "lef" / f"{name}.lef" for name in MACROS]
    for lef in files:
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
    if not directions:
        sys.exit("eco-cones: no cell views found")
    return directions


def liberty_functions():
    functions = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE", "INVBUF"):
            files = list((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            for path in files:
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as handle:
                    text = handle.read()
                for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
                    for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"",
                                                    body, re.S):
                        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                        code = compile(f"({expression}) & mask", f"{cell}.{pin}", "eval")
                        functions.setdefault(cell, {})[pin] = (code, names)
    if not functions:
        sys.exit("eco-cones: no cell functions found")
    return functions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.read(path, directions)

    def read(self, path, directions):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            size = 1
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                size = high - low + 1
            for name in names.split(","):
                name = name.strip()
                bits = [name] if not width else [f"{name}[{i}]" for i in range(size)]
                for bit in bits:
                    self.ports[bit] = kind
                    if kind == "input":
                        self.drivers[bit] = ("port", bit)
        # one statement an instance, whatever its line breaks
        for statement in body.split(";"):
            found = re.fullmatch(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*", statement, re.S)
            if found is None:
                if re.match(r"\s*\w+\s+\S+\s*\(", statement) and not re.match(r"\s*(module|assign)\b", statement):
                    sys.exit(f"eco-cones: unparsed statement {statement.strip()[:80]!r}")
                continue
            master, name, pins = found.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            if master not in directions:
                sys.exit(f"eco-cones: unknown master {master} of {name}")
            name = name.lstrip("\\")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s|[^()])*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
                nets = self.expand(expression)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            if not connections:
                continue  # taps, fill and decaps
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco-cones: {master} has no pin {pin}")
                if direction == "OUTPUT" and net:
                    self.drivers[net] = (name, pin)

    @staticmethod
    def expand(expression):
        parts = [p.strip() for p in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
        nets = []
        for part in parts:
            if not part:
                nets.append(None)
            elif re.fullmatch(r"\d+'b[01]", part):
                nets.append("constant " + part[-1])
            else:
                nets.append(part.lstrip("\\").strip())
        return nets


def family(master):
    """The cell's function: the master without drive strength and Vt. A
    scan flop of the layout stands for the plain flop of synthesis."""
    name = re.sub(r"(x\d+[a-z]?|xp\d+)?_ASAP7_75t_(L|R|SL)$", "", master)
    return {"SDFH": "DFFHQN", "SDFL": "DFFLQN"}.get(name, name)


def boundary(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("fake") or master.startswith("TIE")


def simulate(netlist, directions, functions, seeds, leaf):
    """Responses of every net, from the values of ports and boundary outputs,
    and the set of those that each net depends on, as a bit mask."""
    mask = (1 << PATTERNS) - 1
    values = {"constant 0": 0, "constant 1": mask}
    supports = {"constant 0": 0, "constant 1": 0}
    for net, kind in netlist.ports.items():
        if kind == "input":
            values[net] = seeds(("port", net))
            supports[net] = leaf(("port", net))
    waiting = defaultdict(list)
    ready = []
    for name, (master, connections) in netlist.cells.items():
        outputs = [(p, n) for p, n in connections.items() if n and directions[master].get(p) == "OUTPUT"]
        if not outputs:
            continue
        if boundary(master):
            for pin, net in outputs:
                values[net] = mask if master.startswith("TIEHI") else 0 if master.startswith("TIELO") \
                    else seeds((name, pin))
                supports[net] = 0 if master.startswith("TIE") else leaf((name, pin))
            continue
        if master not in functions:
            sys.exit(f"eco-cones: no function for {master}")
        ready.append(name)
        for pin, net in connections.items():
            if net and directions[master].get(pin) != "OUTPUT":
                waiting[net].append(name)
    done = set()
    while ready:
        name = ready.pop()
        if name in done:
            continue
        master, connections = netlist.cells[name]
        inputs = {p: n for p, n in connections.items() if directions[master].get(p) != "OUTPUT"}
        if any(n is not None and n not in values for n in inputs.values()):
            continue
        scope = {p: values.get(n, 0) for p, n in inputs.items()}
        scope["mask"] = mask
        support = 0
        for n in inputs.values():
            support |= supports.get(n, 0)
        done.add(name)
        for pin, (code, names) in functions[master].items():
            net = connections.get(pin)
            if net:
                values[net] = eval(code, {}, scope)
                supports[net] = support
                ready.extend(waiting.get(net, []))
    # a gate with open outputs, such as a spare, drives nothing to reach
    missing = [n for n, (m, c) in netlist.cells.items() if not boundary(m) and n not in done
               and any(net and directions[m].get(p) == "OUTPUT" for p, net in c.items())]
    if missing:
        sys.exit(f"eco-cones: {len(missing)} cells not reached, such as {missing[0]} (a loop?)")
    return values, supports


def informative(value):
    ones = bin(value).count("1")
    return MARGIN <= ones <= PATTERNS - MARGIN


def pattern():
    """Half the patterns even, a quarter with ones one time in eight and a
    quarter with zeros one time in eight, so that a compare of a wide value
    with a constant (an address decode) is met too."""
    half, quarter = PATTERNS // 2, PATTERNS // 4
    even = random.getrandbits(half)
    words = [random.getrandbits(quarter) for _ in range(3)]
    sparse = words[0] & words[1] & words[2]
    dense = (words[0] | words[1] | words[2]) & ((1 << quarter) - 1)
    return even | (sparse << half) | (dense << (half + quarter))


def patch(base, eco, directions, functions, ignored_ports, scope=None, held=()):
    drawn = {}

    # Held ports take their value in the last quarter of the patterns, so
    # that a state that random values seldom reach, such as a read of one
    # register, is met there.
    quarter = PATTERNS // 4
    held_bits = ((1 << quarter) - 1) << (PATTERNS - quarter)

    def seeds(key):
        if key not in drawn:
            drawn[key] = pattern()
            if key[0] == "port":
                for glob, value in held:
                    if fnmatch.fnmatchcase(key[1], glob):
                        drawn[key] = (drawn[key] & ~held_bits) | (held_bits if value else 0)
                        break
        return drawn[key]

    leaves = {}

    def leaf(key):
        if key not in leaves:
            leaves[key] = 1 << len(leaves)
        return leaves[key]

    # Registers and macros take their values by name, and the patched
    # netlist's new ones get values of their own. A net matches only a net
    # with the same response that has every register, macro and port behind
    # it too: a new function that differs from an old one only on rare
    # patterns, such as a match of two wide values, had matched the old net
    # and kept the old function in an ECO.
    base_values, base_supports = simulate(base, directions, functions, seeds, leaf)
    eco_values, eco_supports = simulate(eco, directions, functions, seeds, leaf)

    # a base net for every response; a register's or a gate's output is
    # preferred to a buffer's
    by_value = {}
    for net, value in base_values.items():
        if net.startswith("constant") or not informative(value):
            continue
        driver = base.drivers.get(net)
        rank = 0 if driver is None or driver[0] == "port" or boundary(base.cells[driver[0]][0]) else \
            2 if family(base.cells[driver[0]][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4") else 1
        by_value.setdefault(value, []).append((rank, net))
    # A net that a new register reaches can differ from every base net on
    # patterns too rare for random values (a register read at one address),
    # so it is never matched, and an endpoint that it reaches has changed.
    new_registers = {n for n, (m, _) in eco.cells.items() if boundary(m) and not m.startswith("TIE")
                     and not (n in base.cells and family(base.cells[n][0]) == family(m))}
    loads = defaultdict(list)
    for name, (master, connections) in eco.cells.items():
        if boundary(master):
            continue
        for pin, net in connections.items():
            if net and directions[master].get(pin) != "OUTPUT":
                loads[net].append(name)
    tainted = set()
    stack = [n for r in new_registers for p, n in eco.cells[r][1].items()
             if n and directions[eco.cells[r][0]].get(p) == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name in loads.get(net, []):
            master, connections = eco.cells[name]
            stack += [n for p, n in connections.items() if n and directions[master].get(p) == "OUTPUT"]

    net_map = {"constant 0": "constant 0", "constant 1": "constant 1"}
    for net, value in eco_values.items():
        if net in net_map or net in tainted:
            continue
        driver = eco.drivers.get(net)
        if driver and driver[0] != "port" and eco.cells[driver[0]][0].startswith("TIE"):
            net_map[net] = "constant 1" if value else "constant 0"
        elif value in by_value:
            support = eco_supports.get(net, 0)
            covering = [(rank, base_net) for rank, base_net in by_value[value]
                        if support & ~base_supports.get(base_net, 0) == 0]
            if covering:
                net_map[net] = min(covering)[1]

    # endpoints: input pins of registers and macros whose response differs
    changed = []
    new_cells = set(new_registers)
    for name, (master, connections) in eco.cells.items():
        if not boundary(master) or master.startswith("TIE"):
            continue
        known = name not in new_registers
        if known and scope and not any(fnmatch.fnmatchcase(name, pattern) for pattern in scope):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT" or net is None:
                continue
            if known:
                base_net = base.cells[name][1].get(pin)
                if (base_net and base_values.get(base_net) == eco_values.get(net) and net not in tainted
                        and eco_supports.get(net, 0) & ~base_supports.get(base_net, 0) == 0):
                    continue
                changed.append((name, pin, net))
    for port, kind in eco.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            continue
        if kind == "output" and (base_values.get(port) != eco_values.get(port) or port in tainted
                                 or eco_supports.get(port, 0) & ~base_supports.get(port, 0)):
            changed.append(("port", port, port))

    stack = [net for _, _, net in changed]
    for name in new_cells:
        master, connections = eco.cells[name]
        stack += [n for p, n in connections.items() if directions[master].get(p) != "OUTPUT" and n]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in net_map or net is None:
            continue
        seen.add(net)
        driver = eco.drivers.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"eco-cones: net {net} of the patched netlist has no matching driver")
        master, connections = eco.cells[driver[0]]
        if boundary(master):
            continue
        new_cells.add(driver[0])
        stack += [n for p, n in connections.items() if directions[master].get(p) != "OUTPUT" and n]
    return net_map, changed, new_cells


def driver_ref(base, net):
    driver = base.drivers.get(net)
    if driver is None:
        sys.exit(f"eco-cones: base net {net} has no driver")
    return "{" + driver[0] + "} {" + driver[1] + "}"


def write_tcl(path, base, eco, directions, net_map, changed, new_cells):
    lines = ["# generated by flow/eco_cones.py from the base and the patched netlist"]
    new_nets = set()
    for name in sorted(new_cells):
        for pin, net in eco.cells[name][1].items():
            if net and net not in net_map:
                new_nets.add(net)
    for net in sorted(new_nets):
        lines.append(f"eco_net {{{net}}}")
    for name in sorted(new_cells):
        master, connections = eco.cells[name]
        lines.append(f"eco_cell {master} {{{name}}}")
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            # An output whose net the base already drives, such as the second
            # output of a copied adder, stays open: joined, it would fight the
            # base's driver.
            if directions[master].get(pin) == "OUTPUT" and net in net_map:
                continue
            if net not in net_map:
                lines.append(f"eco_join_new {{{name}}} {pin} {{{net}}}")
            elif net_map[net].startswith("constant"):
                lines.append(f"eco_tie {{{name}}} {pin} {net_map[net][-1]}")
            else:
                lines.append(f"eco_join_base {{{name}}} {pin} {driver_ref(base, net_map[net])}")
    for name, pin, net in changed:
        if net not in net_map:
            lines.append(f"eco_rewire {{{name}}} {pin} new {{{net}}}")
        elif net_map[net].startswith("constant"):
            lines.append(f"eco_rewire {{{name}}} {pin} constant {net_map[net][-1]}")
        else:
            lines.append(f"eco_rewire {{{name}}} {pin} base {driver_ref(base, net_map[net])}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that the layout drives otherwise (scan outputs), as globs")
    parser.add_argument("--scope", action="append", default=[],
                        help="registers and macros whose inputs may change, as globs; by default all")
    parser.add_argument("--alias", help="a table of base cells that stand for registers of the patched netlist "
                        "(cell, master, register), such as the spare flops of a metal-only change")
    parser.add_argument("--hold", action="append", default=[],
                        help="input ports held in the last quarter of the patterns, as GLOB=0 or GLOB=1")
    args = parser.parse_args()
    random.seed(args.seed)
    directions = lef_directions()
    functions = liberty_functions()
    base = Netlist(args.base, directions)
    eco = Netlist(args.eco, directions)
    if args.alias:
        for line in Path(args.alias).read_text().splitlines():
            cell, master, register = line.split("\t")
            if not SEQUENTIAL.match(master):
                continue
            if cell not in base.cells or register not in eco.cells:
                sys.exit(f"eco-cones: alias {cell} for {register} names no cell")
            base.cells[register] = base.cells.pop(cell)
            for net, driver in list(base.drivers.items()):
                if driver[0] == cell:
                    base.drivers[net] = (register, driver[1])
    held = []
    for entry in args.hold:
        pattern, _, value = entry.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eco-cones: --hold {entry} is not GLOB=0 or GLOB=1")
        held.append((pattern, int(value)))
    net_map, changed, new_cells = patch(base, eco, directions, functions, args.ignore_port, args.scope, held)
    write_tcl(args.tcl, base, eco, directions, net_map, changed, new_cells)
    registers = sorted(n for n in new_cells if boundary(eco.cells[n][0]))
    print(f"eco-cones: {len(eco.cells)} cells in the patched netlist, {len(changed)} endpoints changed, "
          f"{len(new_cells)} cells to add")
    print(f"eco-cones: new registers: {' '.join(registers) or 'none'}")
    for name, pin, _ in changed:
        print(f"eco-cones: endpoint {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
