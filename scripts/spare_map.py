import argparse
import os
import re

from check_common import CheckError, finish, main_guard, need_file
from layout_files import open_text, read_def

SPARE = re.compile(r"^spare_(\w+?)_(?:tie|([A-Z0-9]+x[0-9p]+)_\d+)$")
KINDS = (("flop", re.compile(r"^(SDF|DFF)")), ("inverter", re.compile(r"^INV")), ("NAND2", re.compile(r"^NAND2x")),
         ("NOR2", re.compile(r"^NOR2x")), ("buffer", re.compile(r"^BUF")))


def input_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        with open_text(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            inputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+INPUT\s*;", pin_body) and not re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
                    inputs.add(pin)
            pins[name] = inputs
    if not pins:
        raise CheckError(f"no MACRO in {' '.join(lef_paths)}")
    return pins


def tie_nets(path):
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (spare_\w+_tie_net)\s(.*?);", section.group(1), re.S | re.M):
        body = re.split(r"\s\+\s", match.group(2))[0]
        nets[match.group(1)] = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))
    return nets


def read_anchors(path):
    anchors = {}
    with open(need_file(path, "spare anchors")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7 or fields[:2] != ["spare", "cluster"]:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            anchors[fields[2]] = (float(fields[3]), float(fields[4]))
    if not anchors:
        raise CheckError(f"{path}: no spare cluster")
    return anchors


def run():
    parser = argparse.ArgumentParser(description="spare cells of each level: map, counts by cluster, ties and reach")
    parser.add_argument("--level", action="append", required=True, help="name=final.def=anchors.txt=minimum")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=15.0, help="um from the cluster's anchor, in x and in y")
    parser.add_argument("--map", required=True, help="the spare map to write")
    args = parser.parse_args()
    pins = input_pins(args.lef)
    lines = []
    faults = []
    rows = []
    for item in args.level:
        parts = item.split("=")
        if len(parts) != 4:
            raise CheckError(f"--level {item}: expected name=def=anchors=minimum")
        level, def_path, anchor_path, minimum = parts[0], parts[1], parts[2], int(parts[3])
        units, _, components = read_def(def_path)
        anchors = read_anchors(anchor_path)
        nets = tie_nets(def_path)
        clusters = {}
        for name, master, status, x, y, _ in components:
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if not match:
                raise CheckError(f"{def_path}: spare cell {name} has no cluster and kind in its name")
            cluster = match.group(1)
            clusters.setdefault(cluster, []).append((name, master, status, x / units, y / units))
        for cluster in sorted(set(anchors) - set(clusters)):
            faults.append(f"{level}: cluster {cluster} of the placement has no cell in the final layout")
        total = 0
        for cluster in sorted(clusters):
            cells = [cell for cell in clusters[cluster] if not cell[0].endswith("_tie")]
            ties = [cell for cell in clusters[cluster] if cell[0].endswith("_tie")]
            total += len(cells)
            kinds = {}
            for cell in cells:
                base = cell[1].split("_ASAP7")[0]
                kinds[base] = kinds.get(base, 0) + 1
            for label, pattern in KINDS:
                if not any(pattern.match(base) for base in kinds):
                    faults.append(f"{level}: cluster {cluster} holds no {label}")
            if len(ties) != 1:
                faults.append(f"{level}: cluster {cluster} has {len(ties)} tie cells, not one")
            net = nets.get(f"spare_{cluster}_tie_net")
            if net is None:
                faults.append(f"{level}: cluster {cluster} has no tie net")
                net = set()
            loose = []
            for name, master, status, x, y in cells:
                if master not in pins:
                    raise CheckError(f"{def_path}: {master} of {name} is in none of the LEF files")
                loose += [f"{name}/{pin}" for pin in sorted(pins[master]) if (name, pin) not in net]
                if status not in ("PLACED", "FIXED"):
                    faults.append(f"{level}: {name} is {status.lower()}")
            if loose:
                faults.append(f"{level}: cluster {cluster}: {len(loose)} spare inputs off the tie net ({', '.join(loose[:4])})")
            if cluster not in anchors:
                faults.append(f"{level}: cluster {cluster} has no anchor in {anchor_path}")
                anchor = None
            else:
                anchor = anchors[cluster]
            far = 0.0
            for name, master, status, x, y in clusters[cluster]:
                if anchor:
                    far = max(far, abs(x - anchor[0]), abs(y - anchor[1]))
                rows.append(f"{level} {cluster} {name} {master} {x:.3f} {y:.3f}")
            if anchor and far > args.reach:
                faults.append(f"{level}: cluster {cluster} reaches {far:.1f} um from its anchor, beyond {args.reach:g} um")
            mix = ", ".join(f"{base} {kinds[base]}" for base in sorted(kinds))
            where = f"anchor {anchor[0]:.1f} {anchor[1]:.1f} um, farthest cell {far:.1f} um" if anchor else "no anchor"
            lines.append(f"{level}: cluster {cluster}: {len(cells)} cells and a tie cell ({mix}); {where}")
        lines.append(f"{level}: {total} spare cells in {len(clusters)} clusters, tie cells not counted, against at least {minimum}")
        if total < minimum:
            faults.append(f"{level}: {total} spare cells, fewer than {minimum}")
    os.makedirs(os.path.dirname(os.path.abspath(args.map)), exist_ok=True)
    with open(args.map, "w") as handle:
        handle.write("# spare cells of each level: level, cluster, cell, kind, x and y in um (lower left)\n")
        handle.write("# generated by scripts/spare_map.py from the final layouts; make spare-map\n")
        for row in rows:
            handle.write(row + "\n")
    lines.append(f"map of {len(rows)} cells in {args.map}")
    return finish("spare_map", faults, lines)


main_guard("spare_map", run)
