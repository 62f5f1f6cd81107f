import os
import re
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class LayoutError(Exception):
    pass


class Layout:
    def __init__(self):
        self.masters = {}
        self.nets = {}
        self.ports = {}


def plain(name):
    return name.replace("\\", "")


def read_layout(path, connections=True):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing layout {path}")
    if path.suffix == ".def":
        return read_def(path, connections)
    if path.suffix in (".v", ".sv"):
        return read_netlist(path, connections)
    raise LayoutError(f"{path}: neither a DEF nor a netlist")


def read_def(path, connections):
    layout = Layout()
    section = None
    declared = None
    net = None
    in_connections = False
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
                if section == "NETS" and not connections:
                    break
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise LayoutError(f"{path}:{number}: cannot parse '{line.strip()}'")
                layout.masters[plain(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                if len(words) < 5 or words[2:4] != ["+", "NET"]:
                    raise LayoutError(f"{path}:{number}: cannot parse '{line.strip()}'")
                layout.ports[plain(words[1])] = plain(words[4])
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    layout.nets[net] = []
                    in_connections = True
                    body = line.split(None, 2)[2] if len(words) > 2 else ""
                elif in_connections and words[0] == "(":
                    body = line
                else:
                    continue
                head = re.split(r"[+;]", body, maxsplit=1)
                for instance, pin in CONNECTION.findall(head[0]):
                    layout.nets[net].append((plain(instance), pin))
                if len(head) > 1:
                    in_connections = False

    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if declared != len(layout.masters):
        raise LayoutError(f"{path}: {len(layout.masters)} components read, {declared} declared")
    if connections and not layout.nets:
        raise LayoutError(f"{path}: no NETS section")
    return layout


def verilog_statements(path):
    statement = []
    with open(path) as text:
        for line in text:
            line = line.split("//")[0]
            for token in VERILOG_TOKEN.findall(line):
                if token == ";":
                    yield statement
                    statement = []
                elif token == "endmodule" and not statement:
                    continue
                else:
                    statement.append(token)


def read_netlist(path, connections):
    layout = Layout()
    modules = 0
    for statement in verilog_statements(path):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout"):
            for token in statement[1:]:
                if token not in (",", "[", "]", ":") and not token.isdigit():
                    layout.ports[plain(token)] = plain(token)
            continue
        if head in VERILOG_KEYWORDS:
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise LayoutError(f"{path}: cannot parse '{' '.join(statement[:8])}'")
        instance = plain(statement[1])
        layout.masters[instance] = head
        if not connections:
            continue
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            nets = []
            position += 2
            while position < len(statement):
                token = statement[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(token)
                position += 1
            for index, net in enumerate(reversed(nets)):
                name = pin if len(nets) == 1 else f"{pin}[{index}]"
                if "'" not in net:
                    layout.nets.setdefault(plain(net), []).append((instance, name))
    if modules != 1:
        raise LayoutError(f"{path}: {modules} modules, a flat netlist has one")
    for port in layout.ports:
        if port in layout.nets:
            layout.nets[port].append(("PIN", port))
    return layout


def pin_directions():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    directions = {}
    for vt in ("L", "R", "SL"):
        lef = kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        if not lef.is_file():
            raise LayoutError(f"missing cell library {lef}")
        master = pin = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                    directions[master][pin] = words[1]
                    pin = None
    return directions
