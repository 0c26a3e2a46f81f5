"""Hold cells on each shaper input of a top netlist: the pads and hold repair cells between the
port and its input register, the port's own hold buffer left out. Cells that setup or slew repair
put on the path are counted apart, whatever their kind."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: input_hold_cells.py NETLIST INPUTS")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    inputs = int(sys.argv[2])
    loads = collections.defaultdict(list)
    drives = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        for pin, net in PIN.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUTS:
                drives[name] = net
            else:
                loads[net].append((name, cell))

    hold_counts = collections.Counter()
    repair_inputs = []
    for index in range(inputs):
        names = [f"in_data[{index}]", f"\\in_data[{index}] ", f"\\in_data[{index}]"]
        net = next((name for name in names if name in loads), None)
        if net is None:
            sys.exit(f"input_hold_cells: in_data[{index}] drives nothing in {sys.argv[1]}")
        holds = 0
        repairs = 0
        for _ in range(12):
            if len(loads[net]) != 1:
                break
            name, cell = loads[net][0]
            if name.startswith("hold_input_") or re.match(r"hold\d", name):
                holds += 1
            elif re.match(r"(rebuffer|load_slew)\d", name):
                repairs += 1
            if not re.match(r"(HB|BUF|INV)", cell):
                break
            net = drives.get(name)
        else:
            sys.exit(f"input_hold_cells: in_data[{index}] has no register within 12 cells")
        hold_counts[holds] += 1
        if repairs:
            repair_inputs.append(index)
    for holds in sorted(hold_counts):
        print(f"{hold_counts[holds]} inputs with {holds} hold cells")
    print(f"{len(repair_inputs)} inputs with a setup or slew repair cell as well")


if __name__ == "__main__":
    main()
