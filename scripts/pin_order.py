#!/usr/bin/env python3
import argparse
import os
import re

from check_common import CheckError, finish, main_guard, need_file

SCRIPT = "scripts/pin_order.py"
EDGES = ("west", "east", "south", "north", "core")
SIGNAL_LAYER = "M4"
MIDDLE_TOLERANCE_UM = 0.5

# pin shapes are drawn about the pin origin and turned with the pin
PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if ";" in line:
            yield " ".join(text).split()
            text = []
    if " ".join(text).strip():
        raise CheckError(f"statement without its semicolon: {' '.join(text)[:80]}")


def read_def(path, macro=None):
    need_file(path, "layout")
    design = None
    units = None
    die = None
    pins = {}
    placements = {}
    with open(path) as handle:
        section = None
        body = []
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: die area is not a rectangle: {text}")
                    die = numbers
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("COMPONENTS ") and macro:
                    section = "COMPONENTS"
                continue
            if text == f"END {section}":
                if section == "PINS":
                    for tokens in statements(body):
                        pin = parse_pin(path, tokens)
                        pins[pin["name"]] = pin
                section = None
                body = []
                continue
            if section == "PINS":
                body.append(text)
            elif f" {macro} " in f" {text} ":
                for tokens in statements([text]):
                    name, placement = parse_component(path, tokens)
                    placements[name] = placement
    if design is None or units is None or die is None:
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not pins:
        raise CheckError(f"{path}: no PINS section")
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins, "placements": placements}


def parse_pin(path, tokens):
    if tokens[0] != "-":
        raise CheckError(f"{path}: unparsed pin statement: {' '.join(tokens)[:80]}")
    name = tokens[1].replace("\\", "")
    direction = "inout"
    use = "SIGNAL"
    ports = []
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            direction = tokens[index + 1].lower()
            index += 2
        elif token == "USE":
            use = tokens[index + 1]
            index += 2
        elif token == "PORT":
            if shapes:
                raise CheckError(f"{path}: pin {name} has a port without a placement")
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            numbers = [int(tokens[index + offset]) for offset in (1, 2, 5, 6)]
            shapes.append((layer, numbers))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            turn = tokens[index + 5]
            if turn not in PIN_TURNS:
                raise CheckError(f"{path}: pin {name} has the orientation {turn}")
            for layer, (x1, y1, x2, y2) in shapes:
                corners = [PIN_TURNS[turn](x1, y1), PIN_TURNS[turn](x2, y2)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                ports.append((layer, (xs[0], ys[0], xs[1], ys[1])))
            shapes = []
            index += 6
        elif token == "POLYGON":
            raise CheckError(f"{path}: pin {name} has a polygon, which this script does not read")
        else:
            index += 1
    if shapes:
        raise CheckError(f"{path}: pin {name} has a shape without a placement")
    if not ports:
        raise CheckError(f"{path}: pin {name} is not placed")
    return {"name": name, "direction": direction, "use": use, "ports": ports}


def parse_component(path, tokens):
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(tokens))
    if tokens[0] != "-" or not match:
        raise CheckError(f"{path}: unparsed component: {' '.join(tokens)[:80]}")
    return tokens[1].replace("\\", ""), (int(match.group(1)), int(match.group(2)), match.group(3))


def microns(value, units):
    text = f"{value / units:.4f}"
    return text[:-1] if text.endswith("0") else text


def pin_rows(layout):
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    units = layout["units"]
    rows = {edge: [] for edge in EDGES}
    for pin in layout["pins"].values():
        layers = ",".join(sorted({layer for layer, _ in pin["ports"]}))
        if pin["use"] in ("POWER", "GROUND"):
            rows["core"].append((0, pin["name"], pin["direction"], layers, "-"))
            continue
        x1 = min(box[0] for _, box in pin["ports"])
        y1 = min(box[1] for _, box in pin["ports"])
        x2 = max(box[2] for _, box in pin["ports"])
        y2 = max(box[3] for _, box in pin["ports"])
        edges = [edge for edge, touches in (("west", x1 <= die_x1), ("east", x2 >= die_x2),
                                            ("south", y1 <= die_y1), ("north", y2 >= die_y2)) if touches]
        if len(edges) > 1:
            raise CheckError(f"pin {pin['name']} touches the {' and '.join(edges)} edges")
        edge = edges[0] if edges else "core"
        along = (y1 + y2 - 2 * die_y1) if edge in ("west", "east") else (x1 + x2 - 2 * die_x1)
        rows[edge].append((along, pin["name"], pin["direction"], layers, microns(along / 2, units)))
    lines = []
    for edge in EDGES:
        for rank, (_, name, direction, layers, offset) in enumerate(sorted(rows[edge])):
            lines.append(f"{edge:<5} {rank:>5} {name:<20} {direction:<6} {layers:<5} {offset:>9}")
    return lines


def header(layout):
    units = layout["units"]
    width = microns(layout["die"][2] - layout["die"][0], units)
    height = microns(layout["die"][3] - layout["die"][1], units)
    return [f"# written by {SCRIPT} from {layout['path']}",
            f"# {layout['design']}, die {width} by {height} um; offset of each pin's centre in um, from the south end of "
            f"the west and east edges and from the west end of the south and north edges",
            "# edge rank pin direction layer offset"]


def write(arguments):
    layout = read_def(arguments.layout)
    lines = header(layout) + pin_rows(layout)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    counts = {}
    for line in lines[3:]:
        counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
    print(f"pin order: {arguments.out}, " + ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in EDGES))
    return 0


# reading a pin file back
def read_pin_file(path):
    need_file(path, "pin file")
    with open(path) as handle:
        lines = handle.read().splitlines()
    source = re.fullmatch(r"# written by scripts/pin_order\.py from (\S+)", lines[0])
    die = re.fullmatch(r"# (\S+), die ([0-9.]+) by ([0-9.]+) um;.*", lines[1]) if len(lines) > 1 else None
    if not source or not die:
        raise CheckError(f"{path}: the first two lines do not name the script, the layout and the die")
    pins = {}
    edges = {edge: [] for edge in EDGES}
    rows = []
    for number, line in enumerate(lines[2:], 3):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] not in EDGES or not fields[1].isdigit() \
                or not re.fullmatch(r"-|-?[0-9]+\.[0-9]+", fields[5]):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        edge, rank, name, direction, layer, offset = fields
        if name in pins:
            raise CheckError(f"{path}:{number}: pin {name} is listed twice")
        pin = {"edge": edge, "rank": int(rank), "name": name, "direction": direction, "layer": layer,
               "offset": None if offset == "-" else float(offset), "line": number}
        if pin["rank"] != len(edges[edge]):
            raise CheckError(f"{path}:{number}: rank {rank} out of turn on the {edge} edge")
        pins[name] = pin
        edges[edge].append(pin)
        rows.append(line)
    return {"path": path, "source": source.group(1), "design": die.group(1), "width": float(die.group(2)),
            "height": float(die.group(3)), "pins": pins, "edges": edges, "rows": rows}


def compare_with_layout(pin_file, layout, faults):
    if os.path.realpath(pin_file["source"]) != os.path.realpath(layout["path"]):
        faults.append(f"{pin_file['path']} was written from {pin_file['source']}, not from {layout['path']}")
    expected = pin_rows(layout)
    found = pin_file["rows"]
    different = [(index, line, expected[index] if index < len(expected) else "nothing")
                 for index, line in enumerate(found) if index >= len(expected) or line.split() != expected[index].split()]
    different += [(index, "nothing", expected[index]) for index in range(len(found), len(expected))]
    for index, line, wanted in different[:5]:
        faults.append(f"{pin_file['path']} row {index + 1} differs from the layout: '{' '.join(line.split())}' "
                      f"in the file, '{' '.join(wanted.split())}' in {layout['path']}")
    if len(different) > 5:
        faults.append(f"{pin_file['path']}: {len(different) - 5} more rows differ from the layout")
    return len(different)


def bus(prefix, low, high):
    return [f"{prefix}[{bit}]" for bit in range(low, high + 1)]


def check_sequence(what, found, expected, faults):
    names = [pin["name"] for pin in found]
    missing = sorted(set(expected) - set(names))
    if missing:
        faults.append(f"{what}: {len(missing)} pins missing, first {missing[0]}")
    extra = [name for name in names if name not in set(expected)]
    if extra:
        faults.append(f"{what}: {len(extra)} pins not in the order, first {extra[0]}")
    wrong = [(index, name, expected[index]) for index, name in enumerate(names)
             if index < len(expected) and name != expected[index]]
    for index, name, wanted in wrong[:5]:
        faults.append(f"{what}: pin {index} is {name}, expected {wanted}")
    if len(wrong) > 5:
        faults.append(f"{what}: {len(wrong) - 5} more pins out of order")
    return len(missing) + len(extra) + len(wrong)


def check_spacing(what, pins, smallest, faults):
    closest = None
    for low, high in zip(pins, pins[1:]):
        gap = high["offset"] - low["offset"]
        if closest is None or gap < closest[0]:
            closest = (gap, low["name"], high["name"])
    if closest and closest[0] < smallest - 1e-6:
        faults.append(f"{what}: {closest[1]} and {closest[2]} are {closest[0]:.3f} um apart, less than {smallest} um")
    return f"{closest[0]:.3f}" if closest else "none"


def check_layer(what, pins, faults):
    others = [pin for pin in pins if pin["layer"] != SIGNAL_LAYER]
    if others:
        faults.append(f"{what}: {len(others)} pins off {SIGNAL_LAYER}, first {others[0]['name']} on {others[0]['layer']}")


def band_of(pin, height):
    return int(pin["offset"] // (height / 4))


# the notes place each sub-lane's pins in its band; the order is checked, the band edges only reported
def band_note(what, outside, height):
    if not outside:
        return f"{what}: every pin inside its band"
    past = max(min(abs(pin["offset"] - height / 4 * edge) for edge in range(1, 4)) for pin in outside)
    return (f"{what}: note, {len(outside)} pins past their band edge by up to {past:.3f} um "
            f"({' '.join(pin['name'] for pin in outside[:4])})")


# partition edges, by the integration notes (Pin orders, Partition edges)
def check_partition(pin_file, faults, lines):
    east = pin_file["edges"]["east"]
    west = pin_file["edges"]["west"]
    height = pin_file["height"]
    east_order = bus("dac_data", 0, 495) + ["dac_clk"] + bus("dac_data", 496, 991)
    check_sequence("partition east edge", east, east_order, faults)
    check_layer("partition east edge", east, faults)
    outside = [pin for pin in east if re.fullmatch(r"dac_data\[\d+\]", pin["name"])
               and band_of(pin, height) != int(pin["name"][9:-1]) // 248]
    lines.append(band_note("partition east edge", outside, height))
    clock = pin_file["pins"].get("dac_clk")
    if clock and abs(clock["offset"] - height / 2) > MIDDLE_TOLERANCE_UM:
        faults.append(f"partition east edge: dac_clk at {clock['offset']} um is not at mid-height ({height / 2} um)")
    gap = check_spacing("partition east edge", east, 0.096, faults)
    lines.append(f"partition east edge: {len(east)} pins, dac_data from bit 0 at the south with dac_clk between bits "
                 f"495 and 496 at {clock['offset'] if clock else 'none'} um, closest {gap} um")

    row_pins = [pin for pin in west if pin["name"].startswith("row_data[")]
    row_order = [f"row_data[{64 * (index % 128 % 8) + 16 * (index // 128) + index % 128 // 8}]" for index in range(512)]
    check_sequence("partition west edge, row_data", row_pins, row_order, faults)
    check_layer("partition west edge", west, faults)
    outside = [pin for index, pin in enumerate(row_pins) if band_of(pin, height) != index // 128]
    lines.append(band_note("partition west edge, row_data", outside, height))
    controls = ["clk_tx", "tx_rst", "word_sync", "row_valid", "row_first", "scan_en", "test_mode"]
    control_pins = [pin for pin in west if pin["name"] in controls
                    or re.match(r"(row_rotate|cfg_scale|cfg_offset|scan_in|scan_out)\[", pin["name"])]
    if len(row_pins) == 512 and control_pins:
        low, high = row_pins[255]["offset"], row_pins[256]["offset"]
        outside = [pin["name"] for pin in control_pins if not low < pin["offset"] < high]
        if outside:
            faults.append(f"partition west edge: {len(outside)} controls outside the gap between bands 1 and 2, "
                          f"first {outside[0]}")
    missing = [name for name in controls if name not in pin_file["pins"] or pin_file["pins"][name]["edge"] != "west"]
    if missing:
        faults.append(f"partition west edge: {' '.join(missing)} not on the west edge")
    row_gap = check_spacing("partition west edge, row_data", row_pins, 0.192, faults)
    west_gap = check_spacing("partition west edge", west, 0.096, faults)
    lines.append(f"partition west edge: {len(row_pins)} row_data pins in four bands, {len(control_pins)} controls "
                 f"between bands 1 and 2, closest {row_gap} um (row_data) and {west_gap} um")


# top edges, by the integration notes (Pin orders, Top west edge and Top east edge)
def check_top(pin_file, tracks, faults, lines):
    east = pin_file["edges"]["east"]
    west = pin_file["edges"]["west"]
    east_order = []
    for channel in range(4):
        data = f"dac{channel}_data"
        east_order += bus(data, 0, 495) + [f"dac{channel}_clk"] + bus(data, 496, 991)
    check_sequence("top east edge", east, east_order, faults)
    check_layer("top east edge", east, faults)
    east_gap = check_spacing("top east edge", east, 0.096, faults)
    off_track = []
    for pin in east:
        if pin["name"] in tracks and abs(pin["offset"] - tracks[pin["name"]][1]) > 0.0015:
            off_track.append(pin)
    for pin in off_track[:5]:
        partition_pin, offset = tracks[pin["name"]]
        faults.append(f"top east edge: {pin['name']} at {pin['offset']} um, its partition pin {partition_pin} "
                      f"at {offset:.4f} um")
    if len(off_track) > 5:
        faults.append(f"top east edge: {len(off_track) - 5} more ports off the track of their partition pin")
    unmatched = [name for name in east_order if name not in tracks]
    if unmatched:
        faults.append(f"top east edge: {len(unmatched)} ports without a partition pin, first {unmatched[0]}")
    lines.append(f"top east edge: {len(east)} pins, channels 0 to 3 from the south, each port on the track of "
                 f"its partition pin, closest {east_gap} um")

    field = [pin for pin in west if pin["name"].startswith("in_data[")]
    field_order = [f"in_data[{256 * (index % 8) + index // 8}]" for index in range(2048)]
    check_sequence("top west edge, in_data", field, field_order, faults)
    check_layer("top west edge", west, faults)
    if len(field) == 2048:
        low, high = field[1023]["offset"], field[1024]["offset"]
        for name in ("tx_rst_n", "in_valid", "in_start"):
            pin = pin_file["pins"].get(name)
            if not pin or pin["edge"] != "west" or not low < pin["offset"] < high:
                faults.append(f"top west edge: {name} is not between in_data pins 1023 and 1024 of the field")
    west_gap = check_spacing("top west edge", west, 0.192, faults)
    lines.append(f"top west edge: {len(field)} in_data pins, pin 8q+i carrying in_data[256i+q], "
                 f"{len(west) - len(field)} others, closest {west_gap} um")


def read_abstract(path, macro):
    need_file(path, "abstract")
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body.group(1), re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        layer = re.search(r"LAYER\s+(\S+)\s*;", pin_body)
        rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", pin_body)
        if layer and rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            pins[name.replace("\\", "")] = (layer.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    if not size or not pins:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE or no pins")
    return float(size.group(1)), float(size.group(2)), pins


def check_abstract(abstract, partition, faults, lines):
    units = partition["units"]
    width, height, pins = abstract
    different = []
    for pin in partition["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x1, y1, x2, y2) = pin["ports"][0]
        centre = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)
        drawn = pins.get(pin["name"])
        if not drawn or drawn[0] != layer or abs(drawn[1] - centre[0]) > 0.0015 or abs(drawn[2] - centre[1]) > 0.0015:
            different.append(pin["name"])
    if different:
        faults.append(f"the abstract differs from the partition layout at {len(different)} pins, first {different[0]}")
    lines.append(f"abstract: {len(pins)} pins, {'all' if not different else 'not all'} where the partition layout has them")


# the partition pin behind each top east port: instance u_channel<n> carries dac<n>
def partition_tracks(abstract, top, faults):
    width, height, pins = abstract
    units = top["units"]
    tracks = {}
    for instance, (x, y, turn) in sorted(top["placements"].items()):
        match = re.fullmatch(r"u_channel(\d+)", instance)
        if not match:
            continue
        if turn not in ("N", "FS", "S", "FN"):
            faults.append(f"{instance} is placed turned ({turn}), which moves its east pins off the east edge")
            continue
        for name, (_, _, pin_y) in pins.items():
            placed_y = y / units + (height - pin_y if turn in ("FS", "S") else pin_y)
            port = re.sub(r"^dac_", f"dac{match.group(1)}_", name)
            if port != name:
                tracks[port] = (f"{instance}/{name}", placed_y - top["die"][1] / units)
    if not tracks:
        faults.append(f"no partition instance u_channel<n> in {top['path']}")
    return tracks


def check(arguments):
    faults = []
    lines = []
    partition_file = read_pin_file(arguments.partition_pins)
    top_file = read_pin_file(arguments.top_pins)
    partition = read_def(arguments.partition_layout)
    abstract = read_abstract(arguments.partition_lef, partition["design"])
    top = read_def(arguments.top_layout, macro=partition["design"])

    for pin_file, layout in ((partition_file, partition), (top_file, top)):
        count = compare_with_layout(pin_file, layout, faults)
        lines.append(f"{pin_file['path']}: {len(pin_file['rows'])} pins, "
                     f"{'the same as' if not count else f'{count} rows differ from'} {layout['path']}")
    check_abstract(abstract, partition, faults, lines)
    check_partition(partition_file, faults, lines)
    check_top(top_file, partition_tracks(abstract, top, faults), faults, lines)
    return finish("pin order", faults, lines)


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("--layout", required=True)
    writer.add_argument("--out", required=True)
    checker = modes.add_parser("check")
    checker.add_argument("--partition-pins", required=True)
    checker.add_argument("--partition-layout", required=True)
    checker.add_argument("--partition-lef", required=True)
    checker.add_argument("--top-pins", required=True)
    checker.add_argument("--top-layout", required=True)
    arguments = parser.parse_args()
    return write(arguments) if arguments.mode == "write" else check(arguments)


if __name__ == "__main__":
    main_guard("pin order", main)
