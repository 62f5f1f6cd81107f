#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Registers, macros and ports match by name. Both netlists are simulated with
the same random values on them, and a net of the patched netlist matches a
base net with the same response. Every endpoint whose response differs (a
register's or macro's input pin) gets the patched netlist's fan-in cone down
to matched nets, and new registers come in whole. The result is a Tcl file
of database edits for the ECO stage.

With --resubstitute (the metal-only revision), a changed endpoint may
instead keep its base cone and have one input pin of a base cell near it
taken onto a net of the patched netlist, alone or combined with the pin's
old net in one spare gate, where that needs fewer new cells: the late
paths of a deep cone then stay as routed. Random values only suggest such a
pin; the cone finder's run on the final netlist and the equivalence checks
decide.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import ChainMap, defaultdict
from pathlib import Path

import cone_bdd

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


def counting(ports, block):
    """Values of the listed ports in one block of patterns of a count
    through every combination of them: pattern i of block k holds
    combination k * PATTERNS + i."""
    values = {}
    for bit, port in enumerate(ports):
        value = 0
        for index in range(PATTERNS):
            if ((block * PATTERNS + index) >> bit) & 1:
                value |= 1 << index
        values[port] = value
    return values


def draw(base, eco, directions, functions, held=(), fixed=None):
    """Both netlists' responses to one draw of random values; ports in
    fixed take the values given there."""
    drawn = dict(fixed or {})

    # Held ports take their value in the last quarter of the patterns, so
    # that a state that random values seldom reach, such as a read of one
    # register, is met there.
    quarter = PATTERNS // 4
    held_bits = ((1 << quarter) - 1) << (PATTERNS - quarter)

    drawn = {("port", port): value for port, value in drawn.items()}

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
    # netlist's new ones get values of their own.
    base_values, base_supports = simulate(base, directions, functions, seeds, leaf)
    eco_values, eco_supports = simulate(eco, directions, functions, seeds, leaf)
    return base_values, base_supports, eco_values, eco_supports


def patch(base, eco, directions, functions, ignored_ports, scope=None, held=()):
    # A net matches only a net with the same response that has every
    # register, macro and port behind it too: a new function that differs
    # from an old one only on rare patterns, such as a match of two wide
    # values, had matched the old net and kept the old function in an ECO.
    base_values, base_supports, eco_values, eco_supports = draw(base, eco, directions, functions, held)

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
    return net_map, changed, new_cells, (base_values, eco_values, base_supports, eco_supports)


# Cells from an endpoint back that a rewired input may sit in: the late
# arrivals of a deep cone are left as they are when a pin near the endpoint
# can take the change.
RESUB_LEVELS = 6
# draws of random values that each rewired pin must hold on
RESUB_DRAWS = 6
# node budget of a rewired pin's proof by decision diagrams
BDD_NODES = 500000
# at most this many ports are counted through (four draws at 15)
ENUMERATE_MAX = 16


def evaluate(master, connections, directions, functions, values, forced=None):
    """The output values of one cell, with some of its nets forced."""
    mask = (1 << PATTERNS) - 1
    scope = {}
    for pin, net in connections.items():
        if directions[master].get(pin) == "OUTPUT":
            continue
        if forced and pin in forced:
            scope[pin] = forced[pin]
        else:
            scope[pin] = values.get(net, 0) if net else 0
    scope["mask"] = mask
    return {pin: eval(code, {}, scope) for pin, (code, _) in functions[master].items()}


def new_cone(eco, directions, net_map, net, known):
    """The patched netlist's cells that a net needs beyond the matched nets
    and the cells already to be added."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in net_map or current is None:
            continue
        seen.add(current)
        driver = eco.drivers.get(current)
        if driver is None or driver[0] == "port":
            return None
        master, connections = eco.cells[driver[0]]
        if boundary(master) or driver[0] in known:
            continue
        cells.add(driver[0])
        stack += [n for p, n in connections.items() if directions[master].get(p) != "OUTPUT" and n]
    return cells


# How a rewired pin's new net may come from a net of the patched netlist:
# the net itself, or one spare gate (two with an inverter) that combines it
# with the pin's old net; with the number of gates each takes.
COMBINATIONS = (("net", 0), ("not", 1), ("or", 1), ("and", 1), ("or_not", 2), ("and_not", 2))


def combine(kind, old, value):
    mask = (1 << PATTERNS) - 1
    inverse = ~value & mask
    return {"net": value, "not": inverse, "or": old | value, "and": old & value,
            "or_not": old | inverse, "and_not": old & inverse}[kind]


def build_combination(eco, net_map, kind, old, candidate, number):
    """The gates of a combination, added to the patched netlist as spare
    types: an OR as AO21 and an AND as OA21 with both first inputs on the
    old net. Returns the net that the pin takes."""
    if kind == "net":
        return candidate
    prefix = f"resub_{number}"
    value = candidate
    if kind in ("not", "or_not", "and_not"):
        eco.cells[f"{prefix}_inv"] = ("INVx2_ASAP7_75t_R", {"A": candidate, "Y": f"{prefix}_inverse"})
        eco.drivers[f"{prefix}_inverse"] = (f"{prefix}_inv", "Y")
        value = f"{prefix}_inverse"
        if kind == "not":
            return value
    base_net = f"{prefix}_old"
    net_map[base_net] = old
    master = "AO21x1_ASAP7_75t_R" if kind.startswith("or") else "OA21x2_ASAP7_75t_R"
    eco.cells[f"{prefix}_gate"] = (master, {"A1": base_net, "A2": base_net, "B": value, "Y": f"{prefix}_net"})
    eco.drivers[f"{prefix}_net"] = (f"{prefix}_gate", "Y")
    return f"{prefix}_net"


def resubstitute(base, eco, directions, functions, draws, supports, net_map, changed, new_cells):
    """For each changed endpoint, a single input pin of a base cell near it
    that, taken onto a net of the patched netlist, gives the endpoint its new
    response on every pattern of every draw, when that net needs fewer new
    cells than the endpoint's whole new cone. Only a cell whose output
    reaches this endpoint alone may be rewired. The first draw finds the
    candidates and the others must confirm them: a candidate that one draw
    alone had confirmed left two endpoints wrong. As in the net match, the
    endpoint must keep every register, macro and port that its new response
    has behind it: six draws had confirmed a read multiplexer's output taken
    onto an address decode, which no draw had read a register through."""
    base_supports, eco_supports = supports
    loads = defaultdict(list)
    for name, (master, connections) in base.cells.items():
        for pin, net in connections.items():
            if net and directions[master].get(pin) != "OUTPUT":
                loads[net].append((name, pin))
    outputs = {n for n, k in base.ports.items() if k == "output"}
    registers = {n for n in new_cells if boundary(eco.cells[n][0])}
    # the new registers' own cones are added whatever is found here
    shared = set()
    for name in registers:
        master, connections = eco.cells[name]
        for pin, net in connections.items():
            if directions[master].get(pin) != "OUTPUT" and net:
                shared |= new_cone(eco, directions, net_map, net, set()) or set()
    mask = (1 << PATTERNS) - 1
    rewired = []
    for name, pin, net in changed:
        if name == "port" or name not in base.cells:
            rewired.append((name, pin, net, None))
            continue
        whole = new_cone(eco, directions, net_map, net, shared)
        end_net = base.cells[name][1].get(pin)
        if whole is None or not end_net or any(net not in eco_values for _, eco_values in draws):
            rewired.append((name, pin, net, None))
            continue
        # base cells within RESUB_LEVELS of the endpoint
        region = {}
        frontier = [end_net]
        for level in range(RESUB_LEVELS):
            following = []
            for current in frontier:
                driver = base.drivers.get(current)
                if driver is None or driver[0] == "port" or driver[0] in region:
                    continue
                master, connections = base.cells[driver[0]]
                if boundary(master) or master not in functions:
                    continue
                region[driver[0]] = level
                following += [n for p, n in connections.items() if directions[master].get(p) != "OUTPUT" and n]
            frontier = following
        # a cell whose every load is the endpoint or a confined cell
        confined = set()
        for cell in sorted(region, key=region.get):
            master, connections = base.cells[cell]
            outs = [n for p, n in connections.items() if directions[master].get(p) == "OUTPUT" and n]
            if len(outs) != 1 or outs[0] in outputs:
                continue
            if all((load == name and load_pin == pin) or load in confined for load, load_pin in loads[outs[0]]):
                confined.add(cell)
        # candidate nets: those of the patched cone and the matched nets it reads
        candidates = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in candidates or current is None:
                continue
            cone = new_cone(eco, directions, net_map, current, shared)
            if cone is None:
                continue
            candidates[current] = len(cone)
            if current in net_map:
                continue
            driver = eco.drivers.get(current)
            master, connections = eco.cells[driver[0]]
            if boundary(master):
                continue
            stack += [n for p, n in connections.items() if directions[master].get(p) != "OUTPUT" and n]

        def order_of(cell):
            """The confined cells that a cell's output reaches, in the order
            of their inputs."""
            master, connections = base.cells[cell]
            out_net = next(n for p, n in connections.items() if directions[master].get(p) == "OUTPUT" and n)
            reached = set()
            stack = [out_net]
            while stack:
                current = stack.pop()
                for load, _ in loads[current]:
                    if load in confined and load not in reached:
                        reached.add(load)
                        m, c = base.cells[load]
                        stack += [n for p, n in c.items() if directions[m].get(p) == "OUTPUT" and n]
            waiting = {}
            for other in reached:
                m, c = base.cells[other]
                waiting[other] = sum(1 for p, n in c.items() if directions[m].get(p) != "OUTPUT" and n
                                     and base.drivers.get(n, ("port",))[0] in reached)
            order = []
            ready = sorted(c for c, count in waiting.items() if count == 0)
            while ready:
                other = ready.pop()
                order.append(other)
                m, c = base.cells[other]
                for p, n in c.items():
                    if directions[m].get(p) == "OUTPUT" and n:
                        for load, _ in loads[n]:
                            if load in waiting:
                                waiting[load] -= 1
                                if waiting[load] == 0:
                                    ready.append(load)
            return out_net, order if len(order) == len(reached) else None

        def needs(cell, order, out_net, base_values, eco_values):
            """For each input pin of the cell: the patterns on which the pin
            decides the endpoint, and the value that it must take there, or
            None where the endpoint differs whatever the pin takes."""
            master, connections = base.cells[cell]
            out_pin = next(p for p, n in connections.items() if n == out_net)
            ends = []
            for forced in (0, mask):
                view = ChainMap({out_net: forced}, base_values)
                for other in order:
                    m, c = base.cells[other]
                    for p, value in evaluate(m, c, directions, functions, view).items():
                        if c.get(p):
                            view[c[p]] = value
                ends.append(view[end_net])
            low, high = ends
            target = eco_values[net]
            result = {}
            for in_pin, in_net in connections.items():
                if directions[master].get(in_pin) == "OUTPUT" or not in_net:
                    continue
                x0 = evaluate(master, connections, directions, functions, base_values, {in_pin: 0})[out_pin]
                x1 = evaluate(master, connections, directions, functions, base_values, {in_pin: mask})[out_pin]
                e0 = (x0 & high) | (~x0 & low & mask)
                e1 = (x1 & high) | (~x1 & low & mask)
                care = e0 ^ e1
                if (e0 ^ target) & ~care & mask:
                    result[in_pin] = None
                else:
                    result[in_pin] = (care, ~(e1 ^ target) & care & mask)
            return result

        def kept_support(cell, in_pin, out_net, order):
            """The registers, macros and ports behind the endpoint once the
            cell's pin is off its net, apart from those of the new net."""
            master, connections = base.cells[cell]
            view = ChainMap({}, base_supports)
            support = 0
            for p, n in connections.items():
                if p != in_pin and n and directions[master].get(p) != "OUTPUT":
                    support |= base_supports.get(n, 0)
            view[out_net] = support
            for other in order:
                m, c = base.cells[other]
                support = 0
                for p, n in c.items():
                    if n and directions[m].get(p) != "OUTPUT":
                        support |= view.get(n, 0)
                for p, n in c.items():
                    if n and directions[m].get(p) == "OUTPUT":
                        view[n] = support
            return view[end_net]

        found = []
        orders = {}
        base_values, eco_values = draws[0]
        for cell in sorted(confined, key=lambda c: (region[c], c)):
            out_net, order = order_of(cell)
            if order is None:
                continue
            orders[cell] = (out_net, order)
            connections = base.cells[cell][1]
            for in_pin, need in needs(cell, order, out_net, base_values, eco_values).items():
                if need is None:
                    continue
                care, ones = need
                kept = kept_support(cell, in_pin, out_net, order)
                old = connections[in_pin]
                old_value = base_values.get(old, 0)
                old_support = base_supports.get(old, 0)
                for candidate, cost in candidates.items():
                    value = eco_values.get(candidate)
                    if candidate == old or value is None:
                        continue
                    for kind, extra in COMBINATIONS:
                        if cost + extra >= len(whole):
                            continue
                        if (combine(kind, old_value, value) ^ ones) & care:
                            continue
                        support = kept | eco_supports.get(candidate, 0) | (old_support if kind not in ("net", "not") else 0)
                        if eco_supports.get(net, 0) & ~support:
                            continue
                        found.append(((cost + extra, region[cell], cell, in_pin, kind, candidate),
                                      cell, in_pin, kind, candidate))
        def proven(cell, in_pin, kind, candidate):
            """The endpoint, its cell's pin taken as the candidate says,
            against its new function, by diagrams over registers, macros and
            ports: True, False, or None where a diagram outgrows its budget.
            Twelve draws of random values, four of them through every address
            and strobe, had confirmed a read multiplexer's pin taken onto a
            decode that broke STATUS bit 0 once the core had left reset."""
            manager = cone_bdd.Manager(BDD_NODES)

            def eco_stop(current):
                driver = eco.drivers.get(current)
                if driver[0] == "port" or boundary(eco.cells[driver[0]][0]):
                    return driver
                return None

            def base_stop(current):
                driver = base.drivers.get(current)
                if driver[0] == "port" or boundary(base.cells[driver[0]][0]):
                    return driver
                return None

            try:
                eco_memo = {}
                new = cone_bdd.cone(manager, eco, functions, net, eco_stop, memo=eco_memo)
                value = cone_bdd.cone(manager, eco, functions, candidate, eco_stop, memo=eco_memo)
                base_memo = {}
                old = cone_bdd.cone(manager, base, functions, base.cells[cell][1][in_pin], base_stop, memo=base_memo)
                taken = {"net": value, "not": ~value, "or": old | value, "and": old & value,
                         "or_not": old | ~value, "and_not": old & ~value}[kind]
                master, connections = base.cells[cell]
                out_pin = next(p for p, n in connections.items() if directions[master].get(p) == "OUTPUT" and n)
                code, names = functions[master][out_pin]
                scope = {"mask": cone_bdd.Function(manager, 1)}
                for p in names:
                    scope[p] = taken if p == in_pin else cone_bdd.cone(manager, base, functions, connections.get(p),
                                                                      base_stop, memo=base_memo)
                result = cone_bdd.cone(manager, base, functions, end_net, base_stop,
                                       {connections[out_pin]: eval(code, {}, scope)}, memo={})
            except cone_bdd.Budget:
                return None
            return result.node == new.node

        best = None
        checked = {}
        for key, cell, in_pin, kind, candidate in sorted(found):
            confirmed = True
            for index, (base_values, eco_values) in enumerate(draws[1:], start=1):
                if (cell, index) not in checked:
                    out_net, order = orders[cell]
                    checked[(cell, index)] = needs(cell, order, out_net, base_values, eco_values)
                need = checked[(cell, index)][in_pin]
                value = eco_values.get(candidate)
                old_value = base_values.get(base.cells[cell][1][in_pin], 0)
                if need is None or value is None or (combine(kind, old_value, value) ^ need[1]) & need[0]:
                    confirmed = False
                    break
            if not confirmed:
                continue
            # A refuted candidate goes; one that the diagrams cannot decide
            # stands on the draws, and the equivalence checks decide it.
            verdict = proven(cell, in_pin, kind, candidate)
            if verdict is False:
                print(f"eco-cones: {cell} {in_pin} for {name} {pin} refuted by its diagram")
                continue
            best = (key, cell, in_pin, kind, candidate, "proven" if verdict else
                    f"undecided within {BDD_NODES} diagram nodes")
            break
        if best is not None:
            key, cell, in_pin, kind, candidate, proof = best
            taken = build_combination(eco, net_map, kind, base.cells[cell][1][in_pin], candidate, len(rewired))
            rewired.append((cell, in_pin, taken, (name, pin, key[0], len(whole), proof)))
        else:
            rewired.append((name, pin, net, None))
    # the cells to add: the new registers' cones and each rewired net's cone
    cells = set(registers) | shared
    for cell, in_pin, candidate, _ in rewired:
        cells |= new_cone(eco, directions, net_map, candidate, set()) or set()
    return rewired, cells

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
    parser.add_argument("--resubstitute", action="store_true",
                        help="take a changed endpoint's new response at one input pin of a base cell near it "
                        "where that needs fewer new cells than the endpoint's whole cone")
    parser.add_argument("--enumerate", action="append", default=[],
                        help="input ports, as globs, that further draws take through every combination")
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
    net_map, changed, new_cells, values = patch(base, eco, directions, functions, args.ignore_port, args.scope, held)
    # Further draws: random ones, and with --enumerate a count through every
    # combination of the listed ports, the registers random. An endpoint
    # that differs in any of them has changed too, and a rewired pin must
    # hold in all of them.
    draws = [(values[0], values[1])]
    if args.resubstitute:
        for extra in range(1, RESUB_DRAWS):
            random.seed(args.seed + 1000 * extra)
            base_values, _, eco_values, _ = draw(base, eco, directions, functions, held)
            draws.append((base_values, eco_values))
    enumerated = sorted(p for p, kind in eco.ports.items() if kind == "input"
                        and any(fnmatch.fnmatchcase(p, glob) for glob in args.enumerate))
    if len(enumerated) > ENUMERATE_MAX:
        sys.exit(f"eco-cones: {len(enumerated)} ports to enumerate, at most {ENUMERATE_MAX}")
    if args.enumerate and not enumerated:
        sys.exit("eco-cones: --enumerate names no input port")
    blocks = max(1, (1 << len(enumerated)) // PATTERNS) if enumerated else 0
    for block in range(blocks):
        random.seed(args.seed + 7919 * (block + 1))
        base_values, _, eco_values, _ = draw(base, eco, directions, functions, (),
                                             counting(enumerated, block))
        draws.append((base_values, eco_values))
        for name, (master, connections) in eco.cells.items():
            if not boundary(master) or master.startswith("TIE") or name not in base.cells:
                continue
            if args.scope and not any(fnmatch.fnmatchcase(name, glob) for glob in args.scope):
                continue
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT" or net is None or (name, pin, net) in changed:
                    continue
                base_net = base.cells[name][1].get(pin)
                if base_net in base_values and net in eco_values and base_values[base_net] != eco_values[net]:
                    print(f"eco-cones: endpoint {name} {pin} differs under enumeration")
                    changed.append((name, pin, net))
                    new_cells |= new_cone(eco, directions, net_map, net, set()) or set()
    if blocks:
        print(f"eco-cones: {len(enumerated)} ports enumerated in {blocks} draws")
    rewired = [(name, pin, net, None) for name, pin, net in changed]
    if args.resubstitute:
        rewired, new_cells = resubstitute(base, eco, directions, functions, draws, values[2:], net_map, changed,
                                          new_cells)
    write_tcl(args.tcl, base, eco, directions, net_map, [entry[:3] for entry in rewired], new_cells)
    registers = sorted(n for n in new_cells if boundary(eco.cells[n][0]))
    print(f"eco-cones: {len(eco.cells)} cells in the patched netlist, {len(changed)} endpoints changed, "
          f"{len(new_cells)} cells to add")
    print(f"eco-cones: new registers: {' '.join(registers) or 'none'}")
    for name, pin, net, moved in rewired:
        if moved is None:
            print(f"eco-cones: endpoint {name} {pin}")
        else:
            endpoint, end_pin, cost, whole, proof = moved
            print(f"eco-cones: endpoint {endpoint} {end_pin} taken at {name} {pin} from {net}: "
                  f"{cost} new cells against {whole} for its whole cone, {proof}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
