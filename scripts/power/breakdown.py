#!/usr/bin/env python3
"""Power of one sign-off level by unit and by register group, as reStructuredText tables."""

import argparse
import collections
import json
import re
import sys

TOLERANCE = 1e-3

SEQUENTIAL = re.compile(r"^(SDF[HL]x|DFF|DHL|DLL|ICG|ASYNC_DFF)")
INDEX = re.compile(r"\[\d+\]")

# classes of instances outside the RTL hierarchy, tried in order
NAMED_CLASSES = [
    (re.compile(r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL)"), "fill, tap and end-cap cells"),
    (re.compile(r"^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(?P<net>.+)$"), "clock tree buffers ({net})"),
    (re.compile(r"^(input_clock_root|clock_root_delay|partition_branch|partition_trunk)"), "clock tree buffers (designed trunk)"),
    (re.compile(r"^divider_clock_\d+$"), "clock tree buffers (divider)"),
    (re.compile(r"__DFF_\w+__side$"), "clock tree buffers (divider)"),
    (re.compile(r"^rebuffer\d+$"), "repair buffers (rebuffer)"),
    (re.compile(r"^load_slew\d+$"), "repair buffers (load_slew)"),
    (re.compile(r"^hold\d+$"), "hold cells"),
    (re.compile(r"^hold_input_\d+$"), "hold cells (inputs)"),
    (re.compile(r"^port_buffer_hold_\d+$"), "hold cells (port buffers)"),
    (re.compile(r"^port_buffer_\d+$"), "port buffers"),
    (re.compile(r"^dac\d_(data_\d+|clk)_buffer$"), "port buffers (DAC buses)"),
    (re.compile(r"^_\d+_$"), "synthesis logic (unnamed)"),
    (re.compile(r"^remap\d+$"), "logic rebuilt by repair (remap)"),
    (re.compile(r"^eco_\d+$"), "ECO cells"),
    (re.compile(r"^scan_(end|enable_leaf|enable_branch)_\d+$"), "scan enable tree and chain ends"),
    (re.compile(r"^spare_\w+$"), "spare cells"),
]


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows.append((name, cell, internal, switching, leakage, total))
    return rows


def unit_of(name, cell, blocks, labels):
    if cell in blocks:
        return f"{cell} partitions (own run)"
    if "." in name:
        first = name.split(".")[0]
        if first.startswith("sublane["):
            return name.split(".")[1].removeprefix("u_") + " (all sub-lanes)"
        if first == "u_corner_turn" and name.endswith(".u_sram"):
            return f"corner_turn SRAMs ({cell}, Liberty)"
        if first == "u_corner_turn":
            return "corner_turn logic"
        return first.removeprefix("u_")
    if SEQUENTIAL.match(cell) and "$_" in name:
        return "level's own registers (" + name.split("$")[0] + ")"
    for pattern, label in NAMED_CLASSES:
        match = pattern.search(name)
        if match:
            found = {key: labels.get(value, value) for key, value in match.groupdict().items()}
            return label.format(**found)
    return None


def register_of(name):
    path = INDEX.sub("", name.split("$")[0])
    parts = [part[2:] if part.startswith("u_") else part for part in path.split(".")]
    parts = [part for part in parts if part not in ("sublane", "gen_set", "gen_bank", "gen_channel", "gen_select")]
    return ".".join(parts)


def table(headers, rows, aligns):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) if cells else len(headers[i])
              for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        out = []
        for value, width, align in zip(values, widths, aligns):
            out.append(value.rjust(width) if align == "r" else value.ljust(width))
        return "  ".join(out).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule])


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the level's report.json")
    parser.add_argument("instances", help="the level's power/instances.tsv")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block counted with the power_mw of its own report.json")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power assumed for each instance of a macro, on top of its Liberty power")
    parser.add_argument("--label", action="append", default=[], metavar="NET=NAME",
                        help="name of a clock tree by its root net, such as _06810_=clk_dac")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
    total = figures["power_mw"]

    blocks = {}
    for item in args.block:
        cell, path = item.split("=", 1)
        with open(path) as handle:
            blocks[cell] = json.load(handle)["figures"]["power_mw"]
    labels = dict(item.split("=", 1) for item in args.label)
    assumed = {cell: float(value) for cell, value in (item.split("=", 1) for item in args.macro_mw)}

    rows = read_instances(args.instances)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    buffers = collections.defaultdict(lambda: [0, 0.0])
    unclassed = []
    for name, cell, internal, switching, leakage, power in rows:
        unit = unit_of(name, cell, blocks, labels)
        if unit is None:
            unclassed.append(f"{name} ({cell})")
            continue
        if cell in blocks:
            if power != 0.0:
                unclassed.append(f"{name} ({cell}) has {power} mW of its own in the table")
                continue
            internal = switching = leakage = 0.0
            power = blocks[cell]
        entry = units[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
        if cell in assumed:
            extra = units[f"corner_turn SRAMs, {assumed[cell]:g} mW each assumed"]
            extra[0] += 1
            extra[4] += assumed[cell]
        if SEQUENTIAL.match(cell) and not name.startswith("spare_"):
            group = registers[register_of(name)]
            group[0] += 1
            group[1] += internal
            group[2] += power
        elif SEQUENTIAL.match(cell) and power > 0.0:
            group = registers["spare flops in use (ECO)"]
            group[0] += 1
            group[1] += internal
            group[2] += power
        if unit.startswith(("repair buffers", "hold cells", "port buffers")):
            key = (unit, cell)
            buffers[key][0] += 1
            buffers[key][1] += power

    title = args.title or f"{report.get('name', args.report)}"
    print(title)
    print("-" * len(title))
    print()

    # level figures
    names = [("total", "power_mw"), ("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("macros and blocks", "macro_power_mw"),
             ("pads", "pad_power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw")]
    print("Level figures")
    print("~~~~~~~~~~~~~")
    print()
    print(table(["figure", "mW", "share"],
                [(label, mw(figures[key]), f"{100 * figures[key] / total:.1f} %") for label, key in names],
                "lrr"))
    print()

    # units
    listed = sorted(units.items(), key=lambda item: -item[1][4])
    unit_sum = sum(entry[4] for _, entry in listed)
    print("Power by unit")
    print("~~~~~~~~~~~~~")
    print()
    print(table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
                [(unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                  f"{100 * entry[4] / total:.2f} %") for unit, entry in listed]
                + [("sum of rows", sum(entry[0] for _, entry in listed), "", "", "", mw(unit_sum),
                    f"{100 * unit_sum / total:.2f} %")],
                "lrrrrrr"))
    print()
    difference = unit_sum - total
    print(f"Sum check: rows {unit_sum:.4f} mW, report {total:.4f} mW, "
          f"difference {difference:+.4f} mW ({100 * difference / total:+.4f} %).")
    print()

    # register groups
    listed = sorted(registers.items(), key=lambda item: -item[1][2])
    flops = sum(entry[0] for _, entry in listed)
    register_sum = sum(entry[2] for _, entry in listed)
    print("Power by register group")
    print("~~~~~~~~~~~~~~~~~~~~~~~")
    print()
    print(table(["register group", "flops", "internal mW", "total mW", "per flop uW", "internal per flop uW"],
                [(group, entry[0], mw(entry[1]), mw(entry[2]), f"{1e3 * entry[2] / entry[0]:.2f}",
                  f"{1e3 * entry[1] / entry[0]:.2f}") for group, entry in listed]
                + [("all flops", flops, mw(sum(entry[1] for _, entry in listed)), mw(register_sum), "", "")],
                "lrrrrr"))
    print()
    print(f"The flops draw {register_sum:.3f} mW, against {figures['sequential_power_mw']:.3f} mW of "
          f"sequential power in the report.")
    print()

    # buffers by cell type
    print("Buffers by cell type")
    print("~~~~~~~~~~~~~~~~~~~~")
    print()
    listed = sorted(buffers.items(), key=lambda item: -item[1][1])
    print(table(["class", "cell", "count", "total mW"],
                [(unit, cell, entry[0], mw(entry[1])) for (unit, cell), entry in listed[:24]],
                "llrr"))
    if len(listed) > 24:
        rest = sum(entry[1] for _, entry in listed[24:])
        print(f"\n{len(listed) - 24} further cell types draw {rest:.3f} mW.")
    print()

    failed = False
    if unclassed:
        failed = True
        print(f"Unclassed instances: {len(unclassed)}", file=sys.stderr)
        for item in unclassed[:20]:
            print(f"  {item}", file=sys.stderr)
    if abs(difference) > TOLERANCE * total:
        failed = True
        print(f"Rows miss the report's total by {100 * difference / total:+.3f} %, beyond 0.1 %.", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
