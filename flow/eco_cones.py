#!/usr/bin/env python3
"""Functional patch of an engineering change, from the old and the new synthesized netlist.

Both netlists are simulated on the same random values of registers, macros and input ports.
An endpoint (register or macro input, output port) whose values differ has a changed cone. Its
cone is taken from the new netlist down to nets whose values some gate of the routed layout
already gives, and written as a patch: the gates to add and the pins that change driver.
Equal values are not a proof; the sign-off's equivalence check proves the patched layout.
"""

import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "block": False, "area": 0.0}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "SIZE" and pin is None:
                    master["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_liberty_functions(paths):
    """Output pin functions of combinational cells, as Python expressions on pin values."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
    return functions


def cell_function(master):
    """Cell class without size and threshold voltage: AO32x1_ASAP7_75t_L gives AO32."""
    return re.sub(r"x(\d|p).*$", "", master)


class Netlist:
    def __init__(self, path, masters):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(body):
            for name in (plain(word) for word in match.group(5).split(",")):
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), plain(match.group(2))
            if master in KEYWORDS:
                continue
            if master not in masters:
                raise SystemExit(f"eco_cones: {path}: {name} is a {master}, which no LEF holds")
            pins = {}
            for pin_match in PIN.finditer(match.group(3)):
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    nets = [plain(net) for net in value.strip("{} ").split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = plain(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.masters = masters

    def is_boundary(self, name):
        master = self.masters[self.cells[name][0]]
        return master["block"] or "CLK" in master["pins"]

    def leaf(self, net):
        """A cone's leaf (port, register or macro output, constant), or None for a gate output."""
        if net in self.inputs:
            return ("port", net, "")
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net[-1], "")
        if net not in self.driver:
            return ("open", net, "")
        name, pin = self.driver[net]
        if self.is_boundary(name):
            return ("cell", name, pin)
        function = cell_function(self.cells[name][0])
        if function in ("TIELO", "TIEHI"):
            return ("const", "0" if function == "TIELO" else "1", "")
        return None

    def simulate(self, functions, leaf_value):
        """Values of every net, from the values of the leaves."""
        values = {}
        for net in self.inputs:
            values[net] = leaf_value(("port", net, ""))
        order = []
        state = {}
        for start in self.driver:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                if self.leaf(net) is None:
                    name, _ = self.driver[net]
                    master, pins = self.cells[name]
                    for pin, input_net in pins.items():
                        if self.masters[master]["pins"].get(pin) == "INPUT" and not state.get(input_net):
                            stack.append((input_net, False))
        mask = leaf_value(None)
        for net in order:
            if net in values:
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_value(leaf)
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            expression = functions[master][pin]
            scope = {p: values[n] if n in values else leaf_value(self.leaf(n) or ("open", n, ""))
                     for p, n in pins.items() if p != pin}
            values[net] = eval(expression, {"__builtins__": {}}, scope) & mask
        return values

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.is_boundary(name):
                for pin, net in pins.items():
                    if self.masters[master]["pins"].get(pin) == "INPUT":
                        points[(name, pin)] = net
        for port in self.outputs:
            points[(port, "")] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.lib)
    old = Netlist(args.old, masters)
    new = Netlist(args.new, masters)

    # random values shared by both netlists; a register's QN is the complement of its state
    width = args.patterns
    mask = (1 << width) - 1
    generator = random.Random(1)
    drawn = {}

    def leaf_value(leaf):
        if leaf is None:
            return mask
        kind, name, pin = leaf
        if kind == "const":
            return mask if name == "1" else 0
        if kind == "cell" and pin in ("Q", "QN"):
            key = ("state", name)
        else:
            key = (kind, name, pin)
        if key not in drawn:
            drawn[key] = generator.getrandbits(width)
        value = drawn[key]
        return value ^ mask if kind == "cell" and pin == "QN" else value

    for netlist in (old, new):
        missing = sorted({master for master, _ in netlist.cells.values()
                          if not masters[master]["block"] and "CLK" not in masters[master]["pins"]
                          and master not in functions})
        if missing:
            raise SystemExit(f"eco_cones: no Liberty function for {', '.join(missing[:5])}")
    old_values = old.simulate(functions, leaf_value)
    new_values = new.simulate(functions, leaf_value)

    old_points = old.endpoints()
    new_points = new.endpoints()
    differ = sorted(set(old_points) ^ set(new_points))
    if differ:
        raise SystemExit(f"eco_cones: {len(differ)} endpoints stand in one netlist only, such as "
                         f"{differ[0]}; registers, macros and ports must be the same")

    def value(netlist, values, net):
        return values[net] if net in values else leaf_value(netlist.leaf(net))

    changed = sorted(point for point in new_points
                     if value(new, new_values, new_points[point]) != value(old, old_values, old_points[point]))
    ports = [name for name, pin in changed if pin == ""]
    if ports:
        raise SystemExit(f"eco_cones: output ports change ({', '.join(ports[:5])}); "
                         "only register and macro inputs are patched")

    # gates of the routed layout by the values of their outputs in the old netlist
    layout = {}
    with open(args.layout) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                layout[words[1].replace("\\", "")] = words[2]
    available = {}
    for net, bits in old_values.items():
        if bits in (0, mask):
            continue
        leaf = old.leaf(net)
        if leaf is not None:
            candidate = (0, leaf)
        else:
            name, pin = old.driver[net]
            function = cell_function(old.cells[name][0])
            if function == "BUF" or cell_function(layout.get(name, "")) != function:
                continue
            candidate = (1, ("gate", name, pin))
        if bits not in available or candidate < available[bits]:
            available[bits] = candidate

    gates = []
    sources = {}
    reused = set()

    def source(net):
        if net in sources:
            return sources[net]
        leaf = new.leaf(net)
        bits = value(new, new_values, net)
        if leaf is not None and leaf[0] != "open":
            result = {"kind": leaf[0], "name": leaf[1], "pin": leaf[2]}
        elif leaf is not None:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        elif bits in available:
            kind, name, pin = available[bits][1]
            result = {"kind": kind, "name": name, "pin": pin}
            if kind == "gate":
                reused.add(name)
        else:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            gate = {"name": f"eco_{len(gates)}", "master": master, "output": pin, "inputs": {}}
            gates.append(gate)
            result = {"kind": "new", "name": gate["name"], "pin": pin}
            sources[net] = result
            for input_pin, input_net in sorted(pins.items()):
                if masters[master]["pins"].get(input_pin) == "INPUT":
                    gate["inputs"][input_pin] = source(input_net)
        sources[net] = result
        return result

    sys.setrecursionlimit(100000)
    patch_points = []
    for name, pin in changed:
        if name not in layout:
            raise SystemExit(f"eco_cones: {name} is not in the layout")
        patch_points.append({"instance": name, "pin": pin, "source": source(new_points[(name, pin)])})

    def tcl(source):
        return "{%s {%s} %s}" % (source["kind"], source["name"], source["pin"] or "{}")

    with open(args.patch, "w") as out:
        out.write("# written by flow/eco_cones.py\n")
        out.write("set patch_gates {\n")
        for gate in gates:
            inputs = " ".join("{%s %s}" % (pin, tcl(source)) for pin, source in gate["inputs"].items())
            out.write(f"  {{{gate['name']} {gate['master']} {gate['output']} {{{inputs}}}}}\n")
        out.write("}\n")
        out.write("set patch_endpoints {\n")
        for point in patch_points:
            out.write(f"  {{{{{point['instance']}}} {point['pin']} {tcl(point['source'])}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"random patterns {width}\n")
        out.write(f"endpoints compared {len(new_points)}\n")
        out.write(f"endpoints changed {len(changed)}\n")
        out.write(f"gates added {len(gates)}\n")
        out.write(f"gates added area {sum(masters[g['master']]['area'] for g in gates):.3f}\n")
        out.write(f"layout gates read {len(reused)}\n")
        groups = {}
        for name, pin in changed:
            group = re.sub(r"\[\d+\]", "[*]", name) + "/" + pin
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            out.write(f"changed {count} {group}\n")
        for point in patch_points:
            source_text = "{kind} {name} {pin}".format(**point["source"]).strip()
            out.write(f"patch {point['instance']}/{point['pin']} from {source_text}\n")
    print("".join(open(args.report).readlines()[:12]), end="")


if __name__ == "__main__":
    main()
