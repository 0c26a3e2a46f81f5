#!/usr/bin/env python3
"""Placed cells of each level by origin, from the final netlist and the layout's cell names."""

import argparse
import re
import sys
from collections import Counter

# physical-only cells are no placed logic
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# first match names the origin of a cell
ORIGINS = [
    ("hold cells on the shaper inputs", re.compile(r"^hold_input_")),
    ("hold cells", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(port_buffer_|dac\d+_(data_\d+|clk)_buffer)")),
    ("clock tree", re.compile(r"^(clkbuf_|clock_delay_|partition_(trunk|branch)_|input_clock_root|divider_clock_)")),
    ("scan enable tree", re.compile(r"^scan_(enable|end)_")),
    ("timing and slew repair", re.compile(r"^(rebuffer|load_slew|remap|split|clone|gate_clone|wire)\d*")),
]
SYNTHESIZED = "synthesized cells"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(netlist, macros):
    text = open(netlist).read()
    counts = Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS or cell in macros or PHYSICAL.match(cell):
            continue
        name = name.lstrip("\\")
        origin = next((label for label, pattern in ORIGINS if pattern.match(name)), SYNTHESIZED)
        counts[origin] += 1
    if not counts:
        sys.exit(f"cell_counts: no cells read from {netlist}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_64x256", "dac_channel"])
    arguments = parser.parse_args()

    labels = [SYNTHESIZED] + [label for label, _ in ORIGINS]
    for level in arguments.level:
        name, netlist = level.split("=", 1)
        counts = count(netlist, set(arguments.macros))
        print(f"{name}: {sum(counts.values())} placed cells in {netlist}")
        for label in labels:
            print(f"  {label:34s} {counts[label]:7d}")


if __name__ == "__main__":
    main()
