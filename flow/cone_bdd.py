"""Exact comparison of two cones of logic by reduced ordered binary decision
diagrams over their registers, macros and ports, for the cone finder's
rewired pins. A diagram that outgrows its node budget leaves the question
undecided, which the caller takes as a no."""
import sys


class Budget(Exception):
    pass


class Manager:
    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]  # 0 and 1
        self.unique = {}
        self.memo = {}
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables)
        return self.node(self.variables[key], 0, 1)

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise Budget()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, op, a, b):
        if op == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1:
                return b
            if b == 1 or a == b:
                return a
        else:  # xor
            if a == 0:
                return b
            if b == 0:
                return a
            if a == b:
                return 0
        if a > b:
            a, b = b, a
        key = (op, a, b)
        found = self.memo.get(key)
        if found is not None:
            return found
        va, la, ha = self.nodes[a]
        vb, lb, hb = self.nodes[b]
        var = min(va, vb)
        a0, a1 = (la, ha) if va == var else (a, a)
        b0, b1 = (lb, hb) if vb == var else (b, b)
        found = self.node(var, self.apply(op, a0, b0), self.apply(op, a1, b1))
        self.memo[key] = found
        return found


class Function:
    """A diagram that Liberty's expressions, as the cone finder compiles
    them, evaluate on."""
    __slots__ = ("manager", "node")

    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def __and__(self, other):
        return Function(self.manager, self.manager.apply("and", self.node, other.node))

    def __xor__(self, other):
        return Function(self.manager, self.manager.apply("xor", self.node, other.node))

    def __invert__(self):
        return Function(self.manager, self.manager.apply("xor", self.node, 1))

    def __or__(self, other):
        return ~(~self & ~other)


def cone(manager, netlist, functions, net, stop, overrides=None, memo=None):
    """The diagram of a net. stop(net) gives the key of a net that is to be
    a variable, or None to go on through its driver; a tie is a constant.
    overrides give some nets a diagram of their own."""
    sys.setrecursionlimit(max(20000, sys.getrecursionlimit()))
    memo = {} if memo is None else memo
    true = Function(manager, 1)

    def build(current):
        if overrides and current in overrides:
            return overrides[current]
        if current in memo:
            return memo[current]
        if current is None or current == "constant 0":
            result = Function(manager, 0)
        elif current == "constant 1":
            result = true
        else:
            driver = netlist.drivers.get(current)
            if driver is None:
                raise Budget()
            master = None if driver[0] == "port" else netlist.cells[driver[0]][0]
            if master is not None and master.startswith("TIELO"):
                result = Function(manager, 0)
            elif master is not None and master.startswith("TIEHI"):
                result = true
            else:
                key = stop(current)
                if key is not None:
                    result = Function(manager, manager.variable(key))
                else:
                    connections = netlist.cells[driver[0]][1]
                    code, names = functions[master][driver[1]]
                    scope = {"mask": true}
                    for pin in names:
                        scope[pin] = build(connections.get(pin))
                    result = eval(code, {}, scope)
        memo[current] = result
        return result

    return build(net)
