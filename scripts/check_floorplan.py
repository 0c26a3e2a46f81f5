#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# targets of the specification, by level
TARGETS = {
    "dac_channel": {
        "utilization_pct": 56.0,
        "top_layer": "M5",
        "chains": 8,
        "chain_flops": 1000,
        "east": r"dac_data\[\d+\]|dac_clk",
        "east_text": "dac_data and dac_clk",
        "ordered_bus": "dac_data",
        "middle_pin": "dac_clk",
        "macros": {},
    },
    "dac_serializer": {
        "top_layer": "M7",
        "chains": 8,
        "chain_flops": 1000,
        "east": r"dac[0-3]_data\[\d+\]|dac[0-3]_clk",
        "east_text": "dac0_data to dac3_clk",
        "reserved_m7_share": 1.0 / 3,
        "partition_channel_um": 12.0,
        "partition_chains": 32,
        "macros": {"fakeram7_64x256": 16, "dac_channel": 4},
    },
}

# set A faces the centre channel (east), set B faces it from the other side (west)
SRAM_FACING = {"0": "east", "1": "west"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)stage1_n(\$|\[|$)")
MIDDLE_TOLERANCE_UM = 0.5


class InputError(Exception):
    pass


def tokens_of(path):
    text = Path(path).read_text()
    tokens = []
    word = re.compile(r'"[^"]*"|;|[^\s;"]+')
    for number, line in enumerate(text.splitlines(), 1):
        if "#" in line:
            line = re.sub(r'#(?=(?:[^"]*"[^"]*")*[^"]*$).*', "", line)
        tokens.extend((token, number) for token in word.findall(line))
    return tokens


class Cursor:
    def __init__(self, path, tokens=None):
        self.path = path
        self.tokens = tokens_of(path) if tokens is None else tokens
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.tokens):
            return None
        return self.tokens[self.index + ahead][0]

    def line(self):
        if self.done():
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.index][1]

    def fail(self, message):
        raise InputError(f"{self.path}:{self.line()}: {message}")

    def take(self, expected=None):
        if self.done():
            self.fail(f"ends where {expected or 'more'} was expected")
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            self.fail(f"'{token}' where '{expected}' was expected")
        self.index += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def point(self):
        self.take("(")
        x = self.take()
        y = self.take()
        self.take(")")
        try:
            return float(x), float(y)
        except ValueError:
            self.fail(f"point ( {x} {y} ) is not numeric")


def plain(name):
    return name.replace("\\", "")


# library views: routing layers, cell sizes and pins
class Library:
    def __init__(self):
        self.routing_layers = []
        self.masters = {}
        self.sites = {}

    def read(self, path):
        cursor = Cursor(path)
        while not cursor.done():
            word = cursor.take()
            if word == "LAYER":
                self.read_layer(cursor)
            elif word == "MACRO":
                self.read_macro(cursor)
            elif word == "SITE":
                self.read_site(cursor)
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                name = cursor.take()
                skip_block(cursor, name)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                skip_block(cursor, word)
            elif word == "END":
                if cursor.take() != "LIBRARY":
                    cursor.fail("END outside a block")
            else:
                cursor.index -= 1
                cursor.statement()

    def read_site(self, cursor):
        name = cursor.take()
        while not (cursor.peek() == "END" and cursor.peek(1) == name):
            words = cursor.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    cursor.fail(f"SIZE of site {name} is not 'W BY H'")
                self.sites[name] = (float(words[1]), float(words[3]))
        cursor.take()
        cursor.take()

    def read_layer(self, cursor):
        name = cursor.take()
        kind = None
        while True:
            if cursor.peek() == "END" and cursor.peek(1) == name:
                cursor.take()
                cursor.take()
                break
            words = cursor.statement()
            if words[:1] == ["TYPE"]:
                kind = words[1]
        if kind == "ROUTING":
            self.routing_layers.append(name)

    def read_macro(self, cursor):
        name = cursor.take()
        master = {"class": None, "size": None, "pins": {}}
        while True:
            word = cursor.take()
            if word == "END":
                if cursor.take() != name:
                    cursor.fail(f"MACRO {name} closes under another name")
                break
            if word == "PIN":
                pin = cursor.take()
                master["pins"][pin] = read_pin(cursor, pin)
            elif word == "OBS":
                while cursor.peek() != "END":
                    cursor.statement()
                cursor.take("END")
            else:
                cursor.index -= 1
                words = cursor.statement()
                if words[0] == "CLASS":
                    master["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        cursor.fail(f"SIZE of {name} is not 'W BY H'")
                    master["size"] = (float(words[1]), float(words[3]))
        if master["size"] is None or master["class"] is None:
            cursor.fail(f"MACRO {name} has no SIZE or CLASS")
        self.masters[name] = master

    def layer_rank(self, layer):
        if layer not in self.routing_layers:
            raise InputError(f"layer {layer} is no routing layer of the technology views")
        return self.routing_layers.index(layer)


def read_pin(cursor, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = cursor.take()
        if word == "END":
            if cursor.take() != name:
                cursor.fail(f"PIN {name} closes under another name")
            return pin
        if word == "PORT":
            layer = None
            while cursor.peek() != "END":
                words = cursor.statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(value) for value in words[-4:]]
                    pin["shapes"].append((layer, tuple(values)))
            cursor.take("END")
        else:
            cursor.index -= 1
            words = cursor.statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]


def skip_block(cursor, name):
    while not (cursor.peek() == "END" and cursor.peek(1) == name):
        cursor.take()
    cursor.take()
    cursor.take()


# orientation of a placed master: a point of the master in the placed frame
def place_point(orientation, width, height, x, y):
    table = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    return table[orientation]


def placed_box(orientation, width, height, origin):
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def pin_offset(orientation, dx, dy):
    table = {
        "N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx),
    }
    return table[orientation]


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT", "GENERATE")


# the placed design
class Layout:
    def __init__(self, path, sites):
        self.path = path
        self.sites = sites
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.nets = {}
        cursor = Cursor(path)
        while not cursor.done():
            word = cursor.take()
            if word == "DESIGN":
                self.design = plain(cursor.statement()[0])
            elif word == "UNITS":
                words = cursor.statement()
                if words[:2] != ["DISTANCE", "MICRONS"]:
                    cursor.fail("UNITS is not DISTANCE MICRONS")
                self.units = float(words[2])
            elif word == "DIEAREA":
                low = cursor.point()
                high = cursor.point()
                if cursor.peek() != ";":
                    cursor.fail("DIEAREA is not a rectangle")
                cursor.take(";")
                self.die = (low[0], low[1], high[0], high[1])
            elif word == "ROW":
                self.read_row(cursor)
            elif word == "COMPONENTS":
                self.read_section(cursor, word, self.read_component)
            elif word == "PINS":
                self.read_section(cursor, word, self.read_pin)
            elif word == "BLOCKAGES":
                self.read_section(cursor, word, self.read_blockage)
            elif word == "SPECIALNETS":
                self.read_section(cursor, word, self.read_special_net)
            elif word == "NETS":
                self.read_section(cursor, word, self.read_net)
            elif word in ("VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS"):
                skip_section(cursor, word)
            elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY"):
                cursor.statement()
            elif word == "END" and cursor.peek() == "DESIGN":
                cursor.take()
                break
            else:
                cursor.fail(f"unknown statement '{word}'")
        for name, value in (("DESIGN", self.design), ("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise InputError(f"{path}: no {name}")
        if not self.rows:
            raise InputError(f"{path}: no ROW, so the core area is unknown")

    def read_section(self, cursor, name, item):
        cursor.statement()
        while True:
            word = cursor.take()
            if word == "END":
                cursor.take(name)
                return
            if word != "-":
                cursor.fail(f"'{word}' where an item of {name} or END {name} was expected")
            item(cursor)

    def read_row(self, cursor):
        words = cursor.statement()
        if len(words) != 12 or words[5] != "DO" or words[7] != "BY" or words[9] != "STEP":
            cursor.fail("ROW is not 'NAME SITE X Y ORIENT DO N BY M STEP SX SY'")
        x, y, count_x, count_y, step_x, step_y = (float(words[index]) for index in (2, 3, 6, 8, 10, 11))
        site = self.sites.get(words[1])
        if site is None:
            cursor.fail(f"ROW of unknown site {words[1]}")
        width = count_x * step_x if count_x > 1 else site[0] * self.units
        height = count_y * step_y if count_y > 1 else site[1] * self.units
        self.rows.append((x, y, x + width, y + height))

    def read_component(self, cursor):
        name = plain(cursor.take())
        master = cursor.take()
        component = {"master": master, "status": "UNPLACED", "origin": None, "orientation": None, "line": cursor.line()}
        while cursor.peek() != ";":
            cursor.take("+")
            option = cursor.take()
            if option in ("PLACED", "FIXED", "COVER"):
                component["status"] = option
                component["origin"] = cursor.point()
                component["orientation"] = cursor.take()
                if component["orientation"] not in ORIENTATIONS:
                    cursor.fail(f"orientation {component['orientation']} of {name}")
            elif option == "UNPLACED":
                component["status"] = option
            elif option in ("HALO", "ROUTEHALO"):
                while cursor.peek() not in ("+", ";"):
                    cursor.take()
            elif option in COMPONENT_OPTIONS:
                while cursor.peek() not in ("+", ";"):
                    cursor.take()
            else:
                cursor.fail(f"unknown option + {option} of component {name}")
        cursor.take(";")
        self.components[name] = component

    def read_pin(self, cursor):
        name = plain(cursor.take())
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
        shapes = []
        while cursor.peek() != ";":
            cursor.take("+")
            option = cursor.take()
            if option == "NET":
                pin["net"] = plain(cursor.take())
            elif option == "SPECIAL":
                pin["special"] = True
            elif option == "DIRECTION":
                pin["direction"] = cursor.take()
            elif option == "USE":
                pin["use"] = cursor.take()
            elif option == "PORT":
                shapes = []
            elif option == "LAYER":
                layer = cursor.take()
                while cursor.peek() != "(":
                    cursor.take()
                low = cursor.point()
                high = cursor.point()
                shapes.append((layer, low + high))
            elif option in ("PLACED", "FIXED", "COVER"):
                origin = cursor.point()
                orientation = cursor.take()
                if orientation not in ORIENTATIONS:
                    cursor.fail(f"orientation {orientation} of pin {name}")
                pin["ports"].append({"origin": origin, "orientation": orientation, "shapes": shapes})
                shapes = []
            else:
                cursor.fail(f"unknown option + {option} of pin {name}")
        cursor.take(";")
        if shapes or not pin["ports"]:
            cursor.fail(f"pin {name} has a shape that is not placed")
        self.pins[name] = pin

    def read_blockage(self, cursor):
        kind = cursor.take()
        layer = cursor.take() if kind == "LAYER" else None
        if kind not in ("LAYER", "PLACEMENT"):
            cursor.fail(f"blockage of kind {kind}")
        rectangles = []
        while cursor.peek() != ";":
            word = cursor.take()
            if word == "RECT":
                rectangles.append(cursor.point() + cursor.point())
            elif word == "+":
                option = cursor.take()
                if option in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                    cursor.take()
                elif option in ("PUSHDOWN", "FILLS", "SLOTS", "EXCEPTPGNET", "SOFT"):
                    pass
                elif option == "PARTIAL":
                    cursor.take()
                else:
                    cursor.fail(f"unknown option + {option} of a blockage")
            else:
                cursor.fail(f"'{word}' in a blockage (only RECT is read)")
        cursor.take(";")
        self.blockages.append({"kind": kind, "layer": layer, "rectangles": rectangles})

    def read_special_net(self, cursor):
        cursor.take()
        previous = None
        while cursor.peek() != ";":
            word = cursor.take()
            if previous in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and word != "(":
                self.special_layers.add(word)
            if previous in ("RECT", "POLYGON"):
                self.special_layers.add(word)
            previous = word
        cursor.take(";")

    def read_net(self, cursor):
        name = plain(cursor.take())
        connections = []
        while cursor.peek() == "(":
            cursor.take("(")
            owner = plain(cursor.take())
            terminal = plain(cursor.take())
            while cursor.peek() != ")":
                cursor.take()
            cursor.take(")")
            connections.append((owner, terminal))
        while cursor.peek() != ";":
            cursor.take()
        cursor.take(";")
        self.nets[name] = connections

    def microns(self, value):
        return value / self.units

    def core(self):
        return self.rows


def skip_section(cursor, name):
    while not (cursor.peek() == "END" and cursor.peek(1) == name):
        cursor.take()
    cursor.take()
    cursor.take()


# connectivity, from a netlist or from the placed design's nets
class Netlist:
    def __init__(self):
        self.top = None
        self.instances = {}
        self.ports = {}
        self.alias = {}

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.alias[first] = second

    def finish(self):
        self.pins_on = {}
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.pins_on.setdefault(self.root(net), []).append((instance, pin))
        self.ports_on = {}
        for port, net in self.ports.items():
            self.ports_on.setdefault(self.root(net), []).append(port)

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.root(net)


def netlist_from_layout(layout):
    netlist = Netlist()
    for name, component in layout.components.items():
        netlist.instances[name] = (component["master"], {})
    for net, connections in layout.nets.items():
        for owner, terminal in connections:
            if owner == "PIN":
                netlist.ports[terminal] = net
            elif owner in netlist.instances:
                netlist.instances[owner][1][terminal] = net
            else:
                raise InputError(f"{layout.path}: net {net} reaches unknown component {owner}")
    netlist.finish()
    return netlist


def verilog_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|\n|[()\[\]{}.,;:=]|\S")
    tokens = []
    line = 1
    for match in pattern.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
        elif not token.startswith("//"):
            tokens.append((plain(token), line))
    return tokens


def read_verilog(path):
    cursor = Cursor(path, verilog_tokens(path))
    netlist = Netlist()
    widths = {}

    def reference():
        if cursor.peek() == "{":
            cursor.take("{")
            parts = []
            while True:
                parts.extend(reference())
                token = cursor.take()
                if token == "}":
                    return parts
                if token != ",":
                    cursor.fail(f"'{token}' in a concatenation")
        token = cursor.take()
        if re.fullmatch(r"\d+'[bhdo][0-9a-fA-FxzXZ_]+", token):
            return [None] * int(token.split("'")[0])
        if cursor.peek() == "[":
            cursor.take("[")
            index = cursor.take()
            if cursor.peek() == ":":
                cursor.fail("part selects are not read")
            cursor.take("]")
            return [f"{token}[{index}]"]
        if token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if not re.fullmatch(r"[^\s(){}\[\],;.=:]+", token):
            cursor.fail(f"'{token}' is not a net")
        return [token]

    cursor.take("module")
    top = cursor.take()
    cursor.take("(")
    while cursor.take() != ")":
        pass
    cursor.take(";")
    while True:
        word = cursor.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if cursor.peek() == "[":
                cursor.take("[")
                high = int(cursor.take())
                cursor.take(":")
                low = int(cursor.take())
                cursor.take("]")
                width = (high, low)
            while True:
                name = cursor.take()
                if width:
                    widths[name] = width
                if word != "wire":
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
                    else:
                        netlist.ports[name] = name
                if cursor.take() == ";":
                    break
        elif word == "assign":
            left = reference()
            cursor.take("=")
            right = reference()
            cursor.take(";")
            if len(left) != len(right):
                cursor.fail("assign of unequal widths")
            for first, second in zip(left, right):
                if first and second:
                    netlist.join(first, second)
        else:
            master = word
            instance = cursor.take()
            cursor.take("(")
            pins = {}
            while cursor.peek() != ")":
                cursor.take(".")
                pin = cursor.take()
                cursor.take("(")
                nets = reference() if cursor.peek() != ")" else []
                cursor.take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                if cursor.peek() == ",":
                    cursor.take(",")
            cursor.take(")")
            cursor.take(";")
            netlist.instances[instance] = (master, {pin: net for pin, net in pins.items() if net})
    netlist.top = top
    netlist.finish()
    return netlist


# the flow's settings of a level: plain top-level set commands
def read_settings(path):
    settings = {}
    depth = 0
    command = None
    for line in Path(path).read_text().splitlines():
        if command is not None:
            command += "\n" + line
        elif depth == 0 and line.startswith("set "):
            command = line
        else:
            depth += line.count("{") - line.count("}")
            continue
        if command.count("{") == command.count("}") and command.count("[") == command.count("]"):
            match = re.fullmatch(r"set\s+(\w+)\s+(.*)", command, flags=re.S)
            if not match:
                raise InputError(f"{path}: cannot read '{command}'")
            settings[match.group(1)] = match.group(2).strip()
            command = None
    if command is not None or depth != 0:
        raise InputError(f"{path}: unbalanced braces")
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise InputError(f"{path}: no setting {name}")
    value = settings[name]
    if value.startswith("{") and value.endswith("}"):
        return value[1:-1].strip()
    expression = re.fullmatch(r"\[expr \{([0-9.\s+\-*/()]+)\}\]", value)
    if expression:
        return str(eval(expression.group(1), {"__builtins__": {}}))
    if re.fullmatch(r"[^\s\[\]{}$\"]+", value):
        return value
    raise InputError(f"{path}: setting {name} is not a plain value: {value}")


def number_setting(settings, name, path):
    value = setting(settings, name, path)
    try:
        return float(value)
    except ValueError:
        raise InputError(f"{path}: setting {name} is not a number: {value}")


def layer_range(value, path, name):
    match = re.fullmatch(r"(M\d+)-(M\d+)", value)
    if not match:
        raise InputError(f"{path}: setting {name} is not a layer range: {value}")
    return match.group(1), match.group(2)


def read_chains(path):
    chains = []
    members = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain" and len(words) == 6 and words[1].isdigit() and words[5].isdigit():
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "clock": words[4], "length": int(words[5])})
            members[int(words[1])] = []
        elif len(words) == 4 and words[0].isdigit() and words[1].isdigit() and words[3] in ("0", "1"):
            index = int(words[0])
            if index not in members or int(words[1]) != len(members[index]) + 1:
                raise InputError(f"{path}:{number}: flop out of order")
            members[index].append(words[2])
        else:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise InputError(f"{path}: no chains")
    for chain in chains:
        chain["flops"] = members[chain["index"]]
    return chains


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, text, details=()):
        passed = bool(passed)
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        for detail in list(details)[:10]:
            print(f"        {detail}")
        if len(details) > 10:
            print(f"        and {len(details) - 10} more")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def component_box(layout, library, name):
    component = layout.components[name]
    width, height = library.masters[component["master"]]["size"]
    return placed_box(component["orientation"], width * layout.units, height * layout.units, component["origin"])


def pin_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        x, y = port["origin"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            first = pin_offset(port["orientation"], x1, y1)
            second = pin_offset(port["orientation"], x2, y2)
            boxes.append((layer, (x + min(first[0], second[0]), y + min(first[1], second[1]),
                                  x + max(first[0], second[0]), y + max(first[1], second[1]))))
    return boxes


def edge_of(layout, box):
    x1, y1, x2, y2 = layout.die
    edges = []
    if box[0] <= x1:
        edges.append("west")
    if box[2] >= x2:
        edges.append("east")
    if box[1] <= y1:
        edges.append("south")
    if box[3] >= y2:
        edges.append("north")
    return edges[0] if len(edges) == 1 else ("inside" if not edges else "corner")


def um(layout, value):
    return f"{layout.microns(value):.3f}"


def check_utilization(report, layout, library, target):
    area = 0.0
    unplaced = []
    for name, component in layout.components.items():
        master = library.masters[component["master"]]
        if not master["class"].startswith("CORE"):
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = master["size"]
        area += width * height
    core = sum(layout.microns(box[2] - box[0]) * layout.microns(box[3] - box[1]) for box in layout.core())
    share = 100.0 * area / core
    text = (f"{share:.1f}% = {area:.1f} um2 of placed standard cells and taps / {core:.1f} um2 of core rows, "
            f"limit {target:.0f}%")
    report.item("utilization", share <= target and not unplaced, text, [f"unplaced: {name}" for name in unplaced])


def check_keepouts(report, layout, library, settings, settings_path, target):
    halo_x = number_setting(settings, "macro_row_halo_x", settings_path) * layout.units
    halo_y = number_setting(settings, "macro_row_halo_y", settings_path) * layout.units
    macros = [name for name, component in layout.components.items()
              if library.masters[component["master"]]["class"].startswith("BLOCK")]
    placement = [rectangle for blockage in layout.blockages if blockage["kind"] == "PLACEMENT" for rectangle in blockage["rectangles"]]
    zones = [(f"halo of {name}", grow(component_box(layout, library, name), halo_x, halo_y)) for name in macros]
    zones += [("placement blockage", rectangle) for rectangle in placement]
    faults = []
    for label, zone in zones:
        for box in layout.core():
            if overlaps(box, zone):
                faults.append(f"a row enters the {label}")
                break
    if zones:
        cells = [(name, component_box(layout, library, name)) for name, component in layout.components.items()
                 if library.masters[component["master"]]["class"].startswith("CORE") and component["origin"]]
        for label, zone in zones:
            inside = [name for name, box in cells if overlaps(box, zone)]
            if inside:
                faults.append(f"{len(inside)} cells in the {label}, {inside[0]} first")
    text = (f"{len(macros)} macros with row halos of {layout.microns(halo_x):.3f} by {layout.microns(halo_y):.3f} um, "
            f"{len(placement)} placement blockages, and no row or cell inside either")
    report.item("keep-outs", not faults, text, faults)

    if "reserved_m7_share" not in target:
        routing = [blockage for blockage in layout.blockages if blockage["kind"] == "LAYER"]
        report.item("routing blockages", not routing, f"{len(routing)} routing blockages, none declared at this level")
        return
    share_setting = number_setting(settings, "reserved_m7_share", settings_path)
    pitch = number_setting(settings, "via_column_pitch", settings_path) * layout.units
    offset = number_setting(settings, "via_column_offset", settings_path) * layout.units
    bands = [rectangle for blockage in layout.blockages if blockage["kind"] == "LAYER" and blockage["layer"] == "M7"
             for rectangle in blockage["rectangles"]]
    x1, y1, x2, y2 = layout.die
    faults = []
    covered = sum(band[2] - band[0] for band in bands)
    share = covered / (x2 - x1)
    if share_setting + 1e-9 < target["reserved_m7_share"]:
        faults.append(f"the settings reserve {share_setting:.3f} of M7, under {target['reserved_m7_share']:.3f}")
    if share + 1e-9 < target["reserved_m7_share"]:
        faults.append(f"the bands cover {share:.3f} of the width, under {target['reserved_m7_share']:.3f}")
    columns = []
    column = offset
    while column < x2 - layout.units:
        columns.append(column)
        column += pitch
    for band in bands:
        if band[1] > y1 or band[3] < y2:
            faults.append(f"band at x {um(layout, band[0])} does not span the die height")
        hit = [column for column in columns if band[0] <= column <= band[2]]
        if hit:
            faults.append(f"band at x {um(layout, band[0])} covers the via column at {um(layout, hit[0])}")
    report.item("M7 reservation", not faults and bands,
                f"{len(bands)} bands over {100 * share:.1f}% of the width, between via columns every "
                f"{layout.microns(pitch):.1f} um, limit at least {100 * target['reserved_m7_share']:.1f}%", faults)


def check_pins(report, layout, library, netlist, target):
    east = re.compile(target["east"])
    faults = []
    centres = {}
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(pin)
        if not boxes:
            faults.append(f"{name} has no shape")
            continue
        wanted = "east" if east.fullmatch(name) else "west"
        sides = {edge_of(layout, box) for layer, box in boxes}
        if sides != {wanted}:
            faults.append(f"{name} on the {'/'.join(sorted(sides))} edge, wanted {wanted}")
        box = boxes[0][1]
        centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    signal_pins = len(centres)
    report.item("pin sides", not faults and signal_pins > 0,
                f"{signal_pins} signal pins, {target['east_text']} on the east edge and all others on the west", faults)

    if "ordered_bus" in target:
        bus = target["ordered_bus"]
        bits = sorted((int(re.fullmatch(rf"{bus}\[(\d+)\]", name).group(1)), centre[1])
                      for name, centre in centres.items() if re.fullmatch(rf"{bus}\[\d+\]", name))
        disorder = [f"{bus}[{bits[index][0]}] is not above {bus}[{bits[index - 1][0]}]"
                    for index in range(1, len(bits)) if bits[index][1] <= bits[index - 1][1]]
        report.item("pin order", not disorder and bits, f"{len(bits)} pins of {bus} rise from bit 0 upwards", disorder)

        middle = target["middle_pin"]
        height = layout.die[3] - layout.die[1]
        if middle not in centres:
            report.item("middle pin", False, f"no pin {middle}")
        else:
            offset = centres[middle][1] - (layout.die[1] + height / 2)
            report.item("middle pin", abs(layout.microns(offset)) <= MIDDLE_TOLERANCE_UM,
                        f"{middle} {layout.microns(offset):+.3f} um from mid-height, limit {MIDDLE_TOLERANCE_UM} um")
        return

    # top: each DAC port on the track of the partition pin that drives it through its port buffer
    faults = []
    checked = 0
    for name, centre in centres.items():
        if not east.fullmatch(name):
            continue
        net = clock_root(netlist, library, netlist.root(netlist.ports.get(name, name)))
        targets = [(instance, pin) for instance, pin in netlist.pins_on.get(net, [])
                   if library.masters.get(netlist.instances[instance][0], {}).get("class", "").startswith("BLOCK")]
        if len(targets) != 1:
            faults.append(f"{name} reaches {len(targets)} partition pins")
            continue
        instance, pin = targets[0]
        component = layout.components[instance]
        master = library.masters[component["master"]]
        shapes = master["pins"].get(pin, {}).get("shapes", [])
        if not shapes:
            faults.append(f"{instance}/{pin} has no shape in the partition view")
            continue
        x1, y1, x2, y2 = shapes[0][1]
        width, height = master["size"]
        placed = [place_point(component["orientation"], width, height, x, y) for x, y in ((x1, y1), (x2, y2))]
        pin_y = component["origin"][1] + layout.units * (placed[0][1] + placed[1][1]) / 2
        if abs(pin_y - centre[1]) > 1:
            faults.append(f"{name} at y {um(layout, centre[1])}, its partition pin at {um(layout, pin_y)}")
        checked += 1
    report.item("east pins aligned", not faults and checked > 0,
                f"{checked} east ports each on the track of its partition pin", faults)


def facing(library, component):
    master = library.masters[component["master"]]
    width, height = master["size"]
    xs = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            xs.append(place_point(component["orientation"], width, height, (x1 + x2) / 2, (y1 + y2) / 2)[0])
    if not xs:
        return "unknown"
    mean = sum(xs) / len(xs)
    placed_width = placed_box(component["orientation"], width, height, (0, 0))[2]
    if mean < 0.25 * placed_width:
        return "west"
    if mean > 0.75 * placed_width:
        return "east"
    return "neither side"


def check_macros(report, layout, library, settings, settings_path, target):
    counts = {}
    for name, component in layout.components.items():
        if library.masters[component["master"]]["class"].startswith("BLOCK"):
            counts.setdefault(component["master"], []).append(name)
    wanted = target["macros"]
    faults = [f"{len(counts.get(master, []))} of {master}, wanted {count}" for master, count in wanted.items()
              if len(counts.get(master, [])) != count]
    faults += [f"{len(names)} of {master}, wanted none" for master, names in counts.items() if master not in wanted]
    unfixed = [name for names in counts.values() for name in names if layout.components[name]["status"] not in ("FIXED", "COVER")]
    faults += [f"{name} is not fixed" for name in unfixed]
    summary = ", ".join(f"{count} {master}" for master, count in wanted.items())
    report.item("macros", not faults, f"{summary}, fixed" if summary else "none, as planned", faults)
    if "fakeram7_64x256" not in wanted:
        return

    rule = re.compile(setting(settings, "sram_name_rule", settings_path))
    faults = []
    rows = {}
    for name in counts.get("fakeram7_64x256", []):
        match = rule.search(name)
        if not match:
            faults.append(f"{name} does not name its set and bank")
            continue
        sram_set, bank = match.group(1), match.group(2)
        side = facing(library, layout.components[name])
        if side != SRAM_FACING[sram_set]:
            faults.append(f"{name} ({layout.components[name]['orientation']}) faces {side}, wanted {SRAM_FACING[sram_set]}")
        rows.setdefault(bank, set()).add(layout.components[name]["origin"][1])
    faults += [f"bank {bank} of the two sets at {len(heights)} heights" for bank, heights in sorted(rows.items()) if len(heights) != 1]
    report.item("macro orientation", not faults,
                "set A pins face east, set B pins face west, bank k of both sets in row k", faults)

    partitions = sorted((component_box(layout, library, name), name) for name in counts.get("dac_channel", []))
    faults = []
    for (lower, lower_name), (upper, upper_name) in zip(partitions, partitions[1:]):
        channel = layout.microns(upper[1] - lower[3])
        if channel < 0 or channel > target["partition_channel_um"]:
            faults.append(f"{channel:.3f} um between {lower_name} and {upper_name}")
    gap = number_setting(settings, "partition_gap", settings_path)
    for box, name in partitions:
        east_gap = layout.microns(layout.die[2] - box[2])
        if east_gap > gap + 1e-6:
            faults.append(f"{name} {east_gap:.3f} um from the east edge, settings {gap} um")
    report.item("partition stack", not faults,
                f"{len(partitions)} partitions on the east edge, channels at most {target['partition_channel_um']:.0f} um", faults)


def single_stage(library, master):
    pins = library.masters.get(master, {}).get("pins", {})
    inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def clock_root(netlist, library, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = []
        for instance, pin in netlist.pins_on.get(net, []):
            master = netlist.instances[instance][0]
            if library.masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers.append((instance, master))
        if len(drivers) != 1:
            return net
        stage = single_stage(library, drivers[0][1])
        if not stage:
            return net
        net = netlist.net(drivers[0][0], stage[0])
    return net


# nets reached from one net through buffers and inverters, such as repair inserts
def buffered(netlist, library, net, depth=64):
    reached = [net]
    frontier = [net]
    for step in range(depth):
        following = []
        for current in frontier:
            for instance, pin in netlist.pins_on.get(current, []):
                stage = single_stage(library, netlist.instances[instance][0])
                if stage and pin == stage[0]:
                    output = netlist.net(instance, stage[1])
                    if output and output not in reached:
                        reached.append(output)
                        following.append(output)
        frontier = following
    return reached


def trace_chain(netlist, library, scan_in, scan_out):
    net = netlist.root(netlist.ports[scan_in])
    end = netlist.root(netlist.ports[scan_out])
    flops = []
    seen = set()
    while True:
        nets = buffered(netlist, library, net)
        loads = [instance for current in nets for instance, pin in netlist.pins_on.get(current, []) if pin == "SI"]
        if len(loads) > 1:
            return flops, f"{len(loads)} scan inputs after {flops[-1] if flops else scan_in}"
        if not loads:
            if end in nets:
                return flops, None
            return flops, f"the last flop does not reach {scan_out}"
        flop = loads[0]
        if flop in seen:
            return flops, f"loop at {flop}"
        seen.add(flop)
        flops.append(flop)
        net = netlist.net(flop, "QN") or netlist.net(flop, "Q")
        if net is None:
            return flops, f"{flop} drives no net"


def check_chains(report, library, netlist, chains, settings, settings_path, target):
    plan = setting(settings, "scan_chains", settings_path).split()
    limit = number_setting(settings, "scan_chain_limit", settings_path)
    if len(plan) % 2:
        raise InputError(f"{settings_path}: scan_chains is not a list of clock and count")
    planned = {plan[index]: int(plan[index + 1]) for index in range(0, len(plan), 2)}
    labelled = {}
    for chain in chains:
        labelled[chain["clock"]] = labelled.get(chain["clock"], 0) + 1
    faults = []
    if len(chains) != target["chains"]:
        faults.append(f"{len(chains)} chains, wanted {target['chains']}")
    if sum(planned.values()) != target["chains"]:
        faults.append(f"the settings plan {sum(planned.values())} chains")
    if labelled != planned:
        faults.append(f"chains by clock {labelled}, the settings plan {planned}")
    report.item("scan chain count", not faults, f"{len(chains)} chains ({', '.join(f'{count} on {clock}' for clock, count in planned.items())})", faults)

    ends = []
    clocks = []
    lengths = []
    synchronizers = []
    agreement = []
    roots = {}
    clock_roots = {}
    longest = 0
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] not in netlist.ports or chain["scan_out"] not in netlist.ports:
            ends.append(f"chain {index}: {chain['scan_in']} or {chain['scan_out']} is no port")
            continue
        flops, fault = trace_chain(netlist, library, chain["scan_in"], chain["scan_out"])
        if fault:
            ends.append(f"chain {index}: {fault}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            ends.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if len(flops) != chain["length"] or len(chain["flops"]) != chain["length"]:
            agreement.append(f"chain {index}: {len(flops)} flops traced, the chain file counts {chain['length']} and lists {len(chain['flops'])}")
        elif flops != chain["flops"]:
            position = next(position for position, (traced, listed) in enumerate(zip(flops, chain["flops"])) if traced != listed)
            agreement.append(f"chain {index}: flop {position + 1} is {flops[position]}, the chain file lists {chain['flops'][position]}")
        longest = max(longest, len(flops))
        if len(flops) > min(limit, target["chain_flops"]):
            lengths.append(f"chain {index} holds {len(flops)} flops")
        nets = set()
        for flop in flops:
            net = netlist.net(flop, "CLK")
            if net not in clock_roots:
                clock_roots[net] = clock_root(netlist, library, net)
            nets.add(clock_roots[net])
        if None in nets or len(nets) != 1:
            clocks.append(f"chain {index} reaches {len(nets)} clock nets")
        else:
            net = nets.pop()
            roots.setdefault(chain["clock"], set()).add(net)
            if any(net in other for clock, other in roots.items() if clock != chain["clock"]):
                clocks.append(f"chain {index} on {chain['clock']} shares clock net {net} with another domain")
        for position, flop in enumerate(flops):
            if SYNCHRONIZER_FIRST_STAGE.search(flop):
                where = "ends on" if position in (0, len(flops) - 1) else "holds"
                synchronizers.append(f"chain {index} {where} {flop}")
    for clock, nets in roots.items():
        if len(nets) > 1:
            clocks.append(f"chains on {clock} reach {len(nets)} clock nets")
    report.item("scan chain ends", not ends, "every chain runs from its scan_in pin through the scan inputs to its scan_out pin", ends)
    report.item("scan chain file", not agreement, "the chain file lists the flops in the order traced", agreement)
    report.item("scan chain length", not lengths, f"longest {longest} flops, limit {min(limit, target['chain_flops']):.0f}", lengths)
    report.item("scan chain clocks", not clocks, "one clock net at the clock pins of each chain, one per domain, through buffers", clocks)
    report.item("scan synchronizers", not synchronizers, "no chain holds or ends on a reset synchronizer first stage", synchronizers)


# the partitions' chains pass the top on pin pairs of their own
def check_partition_scan(report, netlist, library, chains, target):
    own = len(chains)
    pairs = {}
    faults = []
    for port in sorted(netlist.ports):
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
        if not match or int(match.group(2)) < own:
            continue
        direction, index = match.group(1), int(match.group(2))
        reached = []
        if direction == "in":
            for net in buffered(netlist, library, netlist.root(netlist.ports[port])):
                reached += [(instance, pin) for instance, pin in netlist.pins_on.get(net, [])
                            if netlist.instances[instance][0] == "dac_channel" and pin.startswith("scan_in[")]
        else:
            for instance, (master, pins) in netlist.instances.items():
                if master != "dac_channel":
                    continue
                for pin, net in pins.items():
                    if pin.startswith("scan_out[") and netlist.root(netlist.ports[port]) in buffered(netlist, library, netlist.root(net)):
                        reached.append((instance, pin))
        if len(reached) != 1:
            faults.append(f"{port} reaches {len(reached)} partition scan pins")
            continue
        instance, pin = reached[0]
        chain = pin[pin.index("["):]
        pairs.setdefault((instance, chain), {})[direction] = index
    for (instance, chain), ends in sorted(pairs.items()):
        if ends.get("in") != ends.get("out"):
            faults.append(f"{instance} chain {chain} leaves on scan_in[{ends.get('in')}] and scan_out[{ends.get('out')}]")
    complete = [ends for ends in pairs.values() if "in" in ends and "out" in ends]
    if len(complete) != target["partition_chains"]:
        faults.append(f"{len(complete)} partition chains reach a pin pair, wanted {target['partition_chains']}")
    report.item("partition scan pins", not faults,
                f"{len(complete)} partition chains, each on the top scan_in and scan_out pins of one index from {own} up", faults)


def check_layers(report, layout, library, settings, settings_path, level, target):
    signal = layer_range(setting(settings, "signal_layers", settings_path), settings_path, "signal_layers")
    clock = layer_range(setting(settings, "clock_layers", settings_path), settings_path, "clock_layers")
    pin_layer = setting(settings, "pin_layer", settings_path)
    top = library.layer_rank(target["top_layer"])
    faults = []
    if signal[1] != target["top_layer"]:
        faults.append(f"signal layers {signal[0]}-{signal[1]}, top wanted {target['top_layer']}")
    if library.layer_rank(clock[1]) > top or library.layer_rank(clock[0]) < library.layer_rank(signal[0]):
        faults.append(f"clock layers {clock[0]}-{clock[1]} outside the signal layers")
    if library.layer_rank(pin_layer) > top:
        faults.append(f"pin layer {pin_layer} above {target['top_layer']}")
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin_boxes(pin):
            if library.layer_rank(layer) > top:
                faults.append(f"pin {name} on {layer}")
    if level == "dac_channel":
        supply = setting(settings, "supply_pin_layers", settings_path).split()
        above = sorted(layer for layer in layout.special_layers | set(supply) if library.layer_rank(layer) > top)
        faults += [f"supply shapes on {layer}" for layer in above]
        for name, pin in layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                layers = {layer for layer, box in pin_boxes(pin)}
                if not layers or not layers <= set(supply):
                    faults.append(f"supply pin {name} on {sorted(layers)}, settings {supply}")
    text = f"signal {signal[0]}-{signal[1]}, clock {clock[0]}-{clock[1]}, pins on {pin_layer}; top routing layer {target['top_layer']}"
    if level == "dac_channel":
        text += ", supply shapes and pins too"
    report.item("routing layers", not faults, text, faults)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--def", dest="layout", required=True, help="placed design")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--chains", required=True, help="scan chain file of the stitch")
    parser.add_argument("--netlist", help="netlist after the stitch; without it the DEF's nets are read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro views")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        if not library.routing_layers:
            raise InputError("no routing layers in the views given")
        layout = Layout(arguments.layout, library.sites)
        if layout.design not in TARGETS:
            raise InputError(f"{arguments.layout}: no targets for design {layout.design}")
        missing = sorted({component["master"] for component in layout.components.values()} - set(library.masters))
        if missing:
            raise InputError(f"no view of {', '.join(missing[:5])}")
        netlist = read_verilog(arguments.netlist) if arguments.netlist else netlist_from_layout(layout)
        if arguments.netlist and netlist.top != layout.design:
            raise InputError(f"{arguments.netlist} holds {netlist.top}, the DEF {layout.design}")
        settings = read_settings(arguments.settings)
        chains = read_chains(arguments.chains)
        target = TARGETS[layout.design]
        level = layout.design

        print(f"floorplan of {level}: {arguments.layout}")
        report = Report()
        if "utilization_pct" in target:
            check_utilization(report, layout, library, target["utilization_pct"])
            planned = number_setting(settings, "target_utilization", arguments.settings) * 100
            report.item("planned utilization", planned <= target["utilization_pct"] + 1e-6,
                        f"the settings size the outline for {planned:.0f}%, limit {target['utilization_pct']:.0f}%")
        check_keepouts(report, layout, library, settings, arguments.settings, target)
        check_pins(report, layout, library, netlist, target)
        check_macros(report, layout, library, settings, arguments.settings, target)
        check_chains(report, library, netlist, chains, settings, arguments.settings, target)
        if "partition_chains" in target:
            check_partition_scan(report, netlist, library, chains, target)
        check_layers(report, layout, library, settings, arguments.settings, level, target)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ERROR  input: {error}")
        return 2

    failed = report.results.count(False)
    print(f"floorplan of {level}: {len(report.results) - failed} items passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
