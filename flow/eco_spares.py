#!/usr/bin/env python3
"""Metal-only change: the changed cones of a resynthesised netlist, mapped onto spare cells.

cones:  the new netlist against the routed netlist of the start, on random values of registers,
        macros, input ports and ties. Endpoints whose values differ, and registers that only the
        new netlist has, are taken down to nets that the routed layout already gives, in either
        polarity, and written as a module of plain expressions for synthesis onto the spare kinds.
assign: the mapped module's cells and registers given to free spare cells, nearest first, and
        written as the spare map, a readable list that the metal stage applies.
Equal values on random patterns are no proof; the sign-off's equivalence check proves the result.
"""

import argparse
import gzip
import itertools
import json
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import Netlist, cell_function, plain, read_lef_pins, read_liberty_functions  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_([A-Z]+\w*?x\w+?)_(\d+)$")


def read_liberty_text(paths):
    """Output pin functions of combinational cells, as Verilog expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def read_def_places(path):
    """Instance name to (master, x, y) in microns, from the DEF's components."""
    places = {}
    units = 1000.0
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                x, y = (int(match.group(1)) / units, int(match.group(2)) / units) if match else (0.0, 0.0)
                places[words[1].replace("\\", "")] = (words[2], x, y)
    return places


class Layout(Netlist):
    """The routed netlist, without cells that have no signal output (fill, taps, decaps)."""

    def __init__(self, path, masters):
        super().__init__(path, masters)
        for name in [name for name, (master, pins) in self.cells.items()
                     if "OUTPUT" not in masters[master]["pins"].values()]:
            del self.cells[name]
        # the writer's assigns join an output port to the net that drives it
        text = open(path).read()
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            port, net = plain(match.group(1)), plain(match.group(2))
            if net in self.driver and port not in self.driver:
                self.driver[port] = self.driver[net]


def cones(args):
    masters = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.lib)
    texts = read_liberty_text(args.lib)
    old = Layout(args.old, masters)
    new = Netlist(args.new, masters)
    places = read_def_places(args.layout)

    width = args.patterns
    mask = (1 << width) - 1
    generator = random.Random(1)
    drawn = {}
    held = {name: int(level) for name, level in (item.split("=") for item in args.hold)}

    def leaf_value(leaf):
        if leaf is None:
            return mask
        kind, name, pin = leaf
        if kind == "const":
            return mask if name == "1" else 0
        if kind == "port" and name in held:
            return mask if held[name] else 0
        key = ("state", name) if kind == "cell" and pin in ("Q", "QN") else (kind, name, pin)
        if key not in drawn:
            drawn[key] = generator.getrandbits(width)
        value = drawn[key]
        return value ^ mask if kind == "cell" and pin == "QN" else value

    old_values = old.simulate(functions, leaf_value)
    new_values = new.simulate(functions, leaf_value)

    def value(netlist, values, net):
        return values[net] if net in values else leaf_value(netlist.leaf(net))

    ignored = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.ignore_port]
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = sorted(name for name in new.cells if new.is_boundary(name) and name not in old.cells)
    lost = sorted({name for name, pin in new_points if pin and name not in old.cells} - set(new_registers))
    if lost:
        raise SystemExit(f"eco_spares: cells of the new netlist missing from the layout: {lost[:5]}")
    changed = []
    for point in sorted(new_points):
        name, pin = point
        if pin == "" and any(pattern.match(name) for pattern in ignored):
            continue
        if name in new_registers:
            if pin == "D":
                changed.append(point)
            continue
        if point not in old_points:
            raise SystemExit(f"eco_spares: endpoint {name}/{pin} is not in the layout")
        if value(new, new_values, new_points[point]) != value(old, old_values, old_points[point]):
            changed.append(point)

    # nets of the layout by their values, in either polarity: registers and ports first, then
    # gates nearest the changed endpoints
    def place(name):
        return places.get(name, ("", 0.0, 0.0))[1:]

    anchors = [place(name) for name, pin in changed if pin and name in places]
    centre = (sum(x for x, y in anchors) / len(anchors), sum(y for x, y in anchors) / len(anchors)) if anchors \
        else (0.0, 0.0)
    available = {}
    for net, bits in old_values.items():
        if bits in (0, mask) or net.startswith("spare_"):
            continue
        leaf = old.leaf(net)
        if leaf is not None and leaf[0] in ("port", "cell"):
            if leaf[0] == "cell" and leaf[1].startswith("spare_"):
                continue
            rank = 0
            where = place(leaf[1]) if leaf[0] == "cell" else centre
            source = {"kind": leaf[0], "name": leaf[1], "pin": leaf[2], "net": net}
        elif leaf is None:
            name, pin = old.driver[net]
            if name.startswith("spare_") or cell_function(old.cells[name][0]).startswith("TIE"):
                continue
            rank = 1
            where = place(name)
            source = {"kind": "gate", "name": name, "pin": pin, "net": net}
        else:
            continue
        cost = (rank, round(abs(where[0] - centre[0]) + abs(where[1] - centre[1]), 3), net)
        for polarity, key in ((1, bits), (0, bits ^ mask)):
            if key not in available or (cost, 1 - polarity) < available[key][0]:
                available[key] = ((cost, 1 - polarity), dict(source, polarity=polarity))

    inputs = {}
    expressions = []
    done = {}

    def signal(net):
        """A Verilog name in the cone module for a net of the new netlist."""
        if net in done:
            return done[net]
        leaf = new.leaf(net)
        bits = value(new, new_values, net)
        if leaf is not None and leaf[0] == "const":
            result = "1'b1" if leaf[1] == "1" else "1'b0"
        elif leaf is not None and leaf[0] == "cell" and leaf[1] in new_registers:
            index = new_registers.index(leaf[1])
            result = f"register{index}_qn" if leaf[2] == "QN" else f"~register{index}_qn"
        elif bits in available:
            source = available[bits][1]
            key = f"source{len(inputs)}"
            for existing, other in inputs.items():
                if other["net"] == source["net"]:
                    key = existing
            inputs.setdefault(key, source)
            result = key if source["polarity"] else f"~{key}"
        elif leaf is not None:
            raise SystemExit(f"eco_spares: no layout net carries {net} ({leaf})")
        else:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            text = texts[master][pin]
            wire = f"cone{len(expressions)}"
            expressions.append(None)
            index = len(expressions) - 1
            terms = {input_pin: signal(input_net) for input_pin, input_net in pins.items()
                     if masters[master]["pins"].get(input_pin) == "INPUT"}
            body = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"({terms[m.group(1)]})" if m.group(1) in terms
                          else m.group(1), text)
            expressions[index] = f"  assign {wire} = {body};"
            result = wire
        done[net] = result
        return result

    # an endpoint that is a function of at most four nets of the layout near its old cone takes
    # that function, in place of the new netlist's cone: the layout keeps what it already has
    def fanin(net, depth, found):
        if depth == 0 or net in found:
            return
        found.add(net)
        if old.leaf(net) is None and net in old.driver:
            name, _ = old.driver[net]
            master, pins = old.cells[name]
            for pin, input_net in pins.items():
                if masters[master]["pins"].get(pin) == "INPUT":
                    fanin(input_net, depth - 1, found)

    def function_of(target, divisors):
        classes = {}
        for pattern_bits in range(1 << len(divisors)):
            term = mask
            for index, bits in enumerate(divisors):
                term &= bits if pattern_bits >> index & 1 else bits ^ mask
            if not term:
                continue
            covered = target & term
            if covered == term:
                classes[pattern_bits] = 1
            elif covered == 0:
                classes[pattern_bits] = 0
            else:
                return None
        return classes

    def resubstitute(name, pin):
        target = value(new, new_values, new_points[(name, pin)])
        region = set()
        base = re.sub(r"\[\d+\]", "", name)
        if (name, pin) in old_points:
            fanin(old_points[(name, pin)], args.resub_depth, region)
        for other, other_pin in old_points:
            if other_pin == pin and other != name and pin and re.sub(r"\[\d+\]", "", other) == base:
                fanin(old_points[(other, other_pin)], args.resub_depth // 2, region)
        candidates = []
        for net in sorted(region):
            bits = old_values.get(net)
            if bits is None or bits in (0, mask) or net.startswith("spare_"):
                continue
            if bits in available and available[bits][1]["net"] == net or bits ^ mask in available \
                    and available[bits ^ mask][1]["net"] == net:
                candidates.append((net, bits))
        for index, register in enumerate(new_registers):
            candidates.append((f"register{index}_qn", leaf_value(("cell", register, "QN"))))
        seen = set()
        unique = []
        for net, bits in candidates:
            if bits not in seen and bits ^ mask not in seen:
                seen.add(bits)
                unique.append((net, bits))
        print(f"eco_spares: {name}/{pin}: {len(unique)} nets near the old cone")
        for size in range(1, args.resub_inputs + 1):
            for group in itertools.combinations(unique, size):
                classes = function_of(target, [bits for _, bits in group])
                if classes is None:
                    continue
                names = []
                for net, bits in group:
                    if net.startswith("register"):
                        names.append(net)
                        continue
                    source = available[bits][1] if bits in available and available[bits][1]["net"] == net \
                        else available[bits ^ mask][1]
                    key = f"source{len(inputs)}"
                    for existing, other in inputs.items():
                        if other["net"] == source["net"]:
                            key = existing
                    inputs.setdefault(key, source)
                    names.append(key if (bits in available and available[bits][1]["net"] == net) == bool(source["polarity"])
                                 else f"~{key}")
                levels = choose_completion(classes, len(names))
                terms = []
                for pattern_bits, level in sorted(levels.items()):
                    if level:
                        terms.append(" & ".join(f"({text})" if pattern_bits >> index & 1 else f"~({text})"
                                                for index, text in enumerate(names)))
                return " | ".join(f"({term})" for term in terms) if terms else "1'b0", len(region)
        return None, len(region)

    sys.setrecursionlimit(100000)
    outputs = []
    resubstituted = []
    for name, pin in changed:
        text, region_size = resubstitute(name, pin) if args.resub_inputs else (None, 0)
        if text is not None:
            wire = f"cone{len(expressions)}"
            expressions.append(f"  assign {wire} = {text};")
            resubstituted.append(f"{name}/{pin}")
            outputs.append((name, pin, wire))
        else:
            outputs.append((name, pin, signal(new_points[(name, pin)])))

    with open(args.module, "w") as out:
        out.write("// written by flow/eco_spares.py: the changed cones, for synthesis onto spare cells\n")
        ports = [f"input {key}" for key in sorted(inputs, key=lambda k: int(k[6:]))]
        ports += [f"input register{index}_qn" for index in range(len(new_registers))]
        ports += [f"output endpoint{index}" for index in range(len(outputs))]
        out.write("module eco_cone (\n  " + ",\n  ".join(ports) + "\n);\n")
        for index in range(len(expressions)):
            out.write(f"  wire cone{index};\n")
        out.write("\n".join(expressions) + "\n")
        for index, (name, pin, text) in enumerate(outputs):
            out.write(f"  assign endpoint{index} = {text};\n")
        out.write("endmodule\n")

    description = {
        "patterns": width,
        "resubstituted": resubstituted,
        "endpoints_compared": len(new_points),
        "inputs": inputs,
        "registers": [{"name": name, "d": f"endpoint{[i for i, o in enumerate(outputs) if o[0] == name][0]}",
                       "clock": new.cells[name][1].get("CLK", "")} for name in new_registers],
        "endpoints": [{"name": name, "pin": pin, "new_register": name in new_registers} for name, pin, _ in outputs],
        "places": {name: place(name) for name in
                   {s["name"] for s in inputs.values() if s["kind"] != "port"} | {n for n, p, _ in outputs if p}},
    }
    with open(args.report, "w") as out:
        out.write(f"random patterns {width}\n")
        out.write(f"endpoints compared {len(new_points)}\n")
        for name, pin in changed:
            out.write(f"metal changed {name}/{pin}\n")
        for name in new_registers:
            out.write(f"metal register {name}\n")
        for endpoint in resubstituted:
            out.write(f"resubstituted {endpoint}\n")
        for key, source in sorted(inputs.items(), key=lambda item: int(item[0][6:])):
            out.write(f"source {key} {source['kind']} {source['name']} {source['pin'] or '-'} net {source['net']}\n")
    with open(args.description, "w") as out:
        json.dump(description, out, indent=1, sort_keys=True)
    print(f"eco_spares: {len(changed)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(inputs)} layout nets read, {len(expressions)} cone gates, resubstituted {resubstituted}")


def choose_completion(classes, size):
    """Values for the input classes that no pattern reached: a unate function if one fits, since
    a single AOI, OAI, NAND or NOR gate with an inverter gives it, else the classes left at 0."""
    open_classes = [bits for bits in range(1 << size) if bits not in classes]
    best = None
    for choice in range(1 << len(open_classes)):
        levels = dict(classes)
        for index, bits in enumerate(open_classes):
            levels[bits] = choice >> index & 1
        unate = True
        for variable in range(size):
            rising = falling = False
            for bits in range(1 << size):
                if not bits >> variable & 1:
                    low, high = levels[bits], levels[bits | 1 << variable]
                    rising |= high > low
                    falling |= high < low
            unate &= not (rising and falling)
        if unate and (best is None or sum(levels.values()) < sum(best.values())):
            best = levels
    if best is None:
        best = dict(classes)
        for bits in open_classes:
            best[bits] = 0
    return best


def parse_mapped(path, masters):
    """Cells and assigns of the synthesised cone module."""
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", text, re.S | re.M):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire", "assign") or master not in masters:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)) if net.strip()}
        cells.append({"name": name, "master": master, "pins": pins})
    assigns = {plain(a): plain(b) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
    return cells, assigns


def assign(args):
    masters = read_lef_pins(args.lef)
    description = json.load(open(args.description))
    places = read_def_places(args.layout)
    cells, assigns = parse_mapped(args.mapped, masters)
    suffix = args.suffix

    # free spare cells: every input still on its cluster's tie net, per the routed netlist
    old = Layout(args.old, masters)
    free = {}
    for name, (master, pins) in old.cells.items():
        match = SPARE.match(name)
        if not match or master.startswith("TIE"):
            continue
        inputs = [net for pin, net in pins.items() if masters[master]["pins"].get(pin) == "INPUT"]
        outputs = [net for pin, net in pins.items() if masters[master]["pins"].get(pin) == "OUTPUT"]
        if all(net == f"spare_{match.group(1)}_tie_net" for net in inputs) and not outputs:
            kind = master[: -len(suffix)] if master.endswith(suffix) else master
            free.setdefault(kind, []).append((name, match.group(1), places[name][1], places[name][2]))
    total = {kind: len(names) for kind, names in free.items()}

    # every net of the module by where its fixed ends stand: layout nets and endpoints
    def where(name):
        return places[name][1:] if name in places else None

    fixed = {}
    for key, source in description["inputs"].items():
        spot = where(source["name"]) if source["kind"] != "port" else None
        if spot:
            fixed.setdefault(key, []).append(spot)
    for index, endpoint in enumerate(description["endpoints"]):
        spot = where(endpoint["name"]) if endpoint["pin"] else None
        if endpoint["pin"] == "":
            port_buffer = [name for name, (master, pins) in old.cells.items()
                           if pins.get("Y") == endpoint["name"]]
            spot = where(port_buffer[0]) if port_buffer else None
        if spot:
            fixed.setdefault(f"endpoint{index}", []).append(spot)

    # registers become spare scan flops: D from the register's endpoint, QN as registerN_qn
    units = [dict(cell, kind=cell["master"][: -len(suffix)] if cell["master"].endswith(suffix) else cell["master"])
             for cell in cells]
    for index, register in enumerate(description["registers"]):
        units.append({"name": f"register{index}", "master": "SDFHx1" + suffix, "kind": "SDFHx1",
                      "pins": {"D": register["d"], "QN": f"register{index}_qn"}, "register": register["name"]})

    # a unit's place is the mean of its nets' fixed ends, and then of its placed neighbours
    def net_spots(net, placed):
        spots = list(fixed.get(net, []))
        for unit in units:
            if unit["name"] in placed and net in unit["pins"].values():
                spots.append(placed[unit["name"]][2:4])
        return spots

    chosen = {}
    order = sorted(units, key=lambda unit: (-sum(len(fixed.get(net, [])) for net in unit["pins"].values()),
                                            unit["name"]))
    for unit in order:
        spots = [spot for net in unit["pins"].values() for spot in net_spots(net, chosen)]
        if not spots:
            spots = [spot for spot_list in fixed.values() for spot in spot_list]
        x = sum(s[0] for s in spots) / len(spots)
        y = sum(s[1] for s in spots) / len(spots)
        # an inverter may be a NAND2 or NOR2 with both inputs joined, where that lies nearer
        kinds = [unit["kind"]] + (["NAND2x1", "NOR2x1"] if unit["kind"] == "INVx2" else [])
        options = [(abs(c[2] - x) + abs(c[3] - y) + (args.substitute_um if kind != unit["kind"] else 0), c[0], kind, c)
                   for kind in kinds for c in free.get(kind, [])]
        if not options:
            raise SystemExit(f"eco_spares: no free spare {unit['kind']} left for {unit['name']}")
        cost, _, kind, best = min(options)
        free[kind].remove(best)
        if kind != unit["kind"]:
            net = unit["pins"].pop("A")
            unit["pins"].update({"A": net, "B": net})
            unit["kind"] = kind
        chosen[unit["name"]] = (best[0], best[1], best[2], best[3], abs(best[2] - x) + abs(best[3] - y))

    # then single moves and swaps that shorten the wires, as half the perimeter of each net's box
    spots_of = {}
    for kind_list in free.values():
        for c in kind_list:
            spots_of[c[0]] = c

    # nets in the cones of the layout's own registers weigh more: their paths were closed with the
    # old logic, where new registers and ports have most of a cycle to spare
    drivers = {}
    for unit in units:
        for pin, net in unit["pins"].items():
            if masters[unit["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = unit
    weight = {}
    pending = [f"endpoint{index}" for index, endpoint in enumerate(description["endpoints"])
               if endpoint["pin"] and not endpoint["new_register"]]
    while pending:
        net = pending.pop()
        while net in assigns:
            net = assigns[net]
        if net in weight:
            continue
        weight[net] = args.critical_weight
        unit = drivers.get(net)
        if unit and "register" not in unit:
            pending += [n for p, n in unit["pins"].items() if masters[unit["master"]]["pins"].get(p) == "INPUT"]

    def length(assignment, weighted=True):
        total = 0.0
        nets = {}
        for unit in units:
            for net in unit["pins"].values():
                nets.setdefault(net, []).append(assignment[unit["name"]][2:4])
        for net, spots in nets.items():
            spots = spots + fixed.get(net, [])
            if len(spots) > 1:
                size = max(x for x, y in spots) - min(x for x, y in spots) + max(y for x, y in spots) - min(y for x, y in spots)
                total += size * (weight.get(net, 1.0) if weighted else 1.0)
        return total

    better = True
    while better:
        better = False
        current = length(chosen)
        for unit in sorted(units, key=lambda unit: unit["name"]):
            name = unit["name"]
            options = [c for c in free.get(unit["kind"], [])]
            options += [chosen[other["name"]] for other in units if other["kind"] == unit["kind"] and other["name"] != name]
            for option in options:
                trial = dict(chosen)
                swapped = [other for other in units if chosen[other["name"]][0] == option[0]]
                if swapped:
                    trial[swapped[0]["name"]] = chosen[name]
                trial[name] = tuple(option[:4]) + (0.0,)
                if length(trial) < current - 1e-6:
                    if not swapped:
                        free[unit["kind"]].remove(option)
                        free[unit["kind"]].append(chosen[name][:4])
                    chosen = trial
                    current = length(chosen)
                    better = True
                    break
    # a net of the change that spans more than the reach of a spare gate's drive gets a spare buffer
    # beside its driver, which then drives the buffer alone
    for unit in sorted(units, key=lambda unit: unit["name"]):
        for pin, net in sorted(unit["pins"].items()):
            if masters[unit["master"]]["pins"].get(pin) != "OUTPUT" and not (pin == "QN" and "register" in unit):
                continue
            spots = [chosen[other["name"]][2:4] for other in units if net in other["pins"].values()] + fixed.get(net, [])
            span = max(x for x, y in spots) - min(x for x, y in spots) + max(y for x, y in spots) - min(y for x, y in spots)
            if span <= args.buffer_um:
                continue
            x, y = chosen[unit["name"]][2:4]
            candidates = free.get("BUFx2", [])
            if not candidates:
                raise SystemExit(f"eco_spares: no free spare BUFx2 left for {net}")
            best = min(candidates, key=lambda c: (abs(c[2] - x) + abs(c[3] - y), c[0]))
            candidates.remove(best)
            unit["pins"][pin] = f"{net}_driver"
            buffer = {"name": f"buffer_{net}", "master": "BUFx2" + args.suffix, "kind": "BUFx2",
                      "pins": {"A": f"{net}_driver", "Y": net}}
            units.append(buffer)
            chosen[buffer["name"]] = (best[0], best[1], best[2], best[3], 0.0)
            print(f"eco_spares: {net} spans {span:.1f} um, buffered by {best[0]}")
    wire = length(chosen, weighted=False)

    # nets of the map: layout nets by name, the module's own nets as new nets
    def net_text(net):
        while net in assigns:
            net = assigns[net]
        if net in description["inputs"]:
            source = description["inputs"][net]
            return f"{source['kind']}:{source['name']}:{source['pin'] or '-'}"
        if net in ("1'b0", "1'h0"):
            return "tie:0"
        if net in ("1'b1", "1'h1"):
            raise SystemExit("eco_spares: the mapped cones need a constant 1, which no spare gives")
        return f"new:{net}"

    lines = ["# spare cells of the metal-only change, written by flow/eco_spares.py from the changed cones of",
             "# the resynthesised netlist; the metal stage connects exactly what this file lists.",
             "# cell SPARE KIND CLUSTER PIN=NET.. distance UM (mean distance to the cells it connects to)",
             "# NET: port:NAME:- (behind its port buffer), cell:INSTANCE:PIN or gate:INSTANCE:PIN (a layout",
             "# net by its driver), new:NAME (a net of the change), tie:0 (the cluster's tie net), clock:NAME"]
    lines.append(f"# wires of the change, as half the perimeter of each net's box: {wire:.1f} um")
    for unit in sorted(units, key=lambda unit: chosen[unit["name"]][0]):
        spare, cluster, x, y, _ = chosen[unit["name"]]
        spots = [spot for net in unit["pins"].values() for spot in fixed.get(net, [])]
        spots += [chosen[other["name"]][2:4] for other in units if other is not unit
                  and set(other["pins"].values()) & set(unit["pins"].values())]
        distance = sum(abs(x - sx) + abs(y - sy) for sx, sy in spots) / len(spots) if spots else 0.0
        pins = []
        for pin, net in sorted(unit["pins"].items()):
            pins.append(f"{pin}={net_text(net)}")
        if "register" in unit:
            clock = [r for r in description["registers"] if r["name"] == unit["register"]][0]["clock"]
            pins.append(f"CLK=clock:{clock}")
            pins.append(f"register={unit['register']}")
        lines.append(f"cell {spare} {unit['kind']} {cluster} {' '.join(pins)} distance {distance:.1f}")
    for index, endpoint in enumerate(description["endpoints"]):
        target = f"port:{endpoint['name']}" if endpoint["pin"] == "" else f"{endpoint['name']}/{endpoint['pin']}"
        if endpoint["new_register"]:
            continue
        lines.append(f"endpoint {target} {net_text(f'endpoint{index}')}")
    used = {}
    for spare, cluster, *_ in chosen.values():
        used.setdefault(cluster, 0)
        used[cluster] += 1
    clusters = sorted({c[1] for kind in free.values() for c in kind} | set(used))
    for cluster in clusters:
        left = " ".join(f"{kind}={sum(1 for c in free.get(kind, []) if c[1] == cluster)}" for kind in sorted(total))
        lines.append(f"cluster {cluster} used {used.get(cluster, 0)} left {left}")
    with open(args.map, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_spares: {len(units)} spare cells used in {len(used)} clusters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cones", "assign"])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--ignore-port", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--resub-inputs", type=int, default=4)
    parser.add_argument("--resub-depth", type=int, default=6)
    parser.add_argument("--module")
    parser.add_argument("--report")
    parser.add_argument("--description", required=True)
    parser.add_argument("--mapped")
    parser.add_argument("--map")
    parser.add_argument("--suffix", default="_ASAP7_75t_L")
    parser.add_argument("--substitute-um", type=float, default=5.0)
    parser.add_argument("--critical-weight", type=float, default=10.0)
    parser.add_argument("--buffer-um", type=float, default=100.0)
    args = parser.parse_args()
    if args.step == "cones":
        cones(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()
