import argparse

from check_common import CheckError, finish, main_guard, read_targets
from layout_files import physical_only, read_def, read_lef


def footprint(cell_size, orient):
    width, height = cell_size
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        return height, width
    return width, height


def utilization(def_path, lefs, limit):
    macros, sites = read_lef(lefs)
    units, rows, components = read_def(def_path)
    if not rows:
        raise CheckError(f"{def_path}: no ROW lines")
    core_area = 0.0
    for site, x, y, nx, ny, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{def_path}: row site {site} is in none of the LEF files")
        site_width, site_height = sites[site]
        core_area += nx * site_width * ny * site_height
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    left_out = 0
    cells = 0
    for name, cell, status, x, y, orient in components:
        if cell not in macros:
            raise CheckError(f"{def_path}: cell {cell} of {name} is in none of the LEF files")
        if status == "UNPLACED":
            raise CheckError(f"{def_path}: {name} is not placed")
        cell_class, width, height = macros[cell]
        area = width * height
        if cell_class == "CORE SPACER":
            left_out += 1
        elif physical_only(cell_class):
            tap_area += area
        elif cell_class.startswith("BLOCK"):
            macro_area += area
        else:
            cells += 1
            cell_area += area
    share = 100.0 * (cell_area + tap_area + macro_area) / core_area
    line = (f"utilization {share:.1f}% against {limit:g}% in {def_path}: {cells} cells {cell_area:.1f} um2, "
            f"taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, core rows {core_area:.1f} um2; "
            f"{left_out} fill and decap cells not counted")
    faults = [f"partition utilization {share:.1f}% above the limit of {limit:g}%"] if share > limit else []
    return line, faults


def channels(def_path, lefs, partition, count, limit):
    macros, _ = read_lef(lefs)
    if partition not in macros:
        raise CheckError(f"no LEF gives the size of {partition}")
    units, _, components = read_def(def_path)
    boxes = []
    for name, cell, status, x, y, orient in components:
        if cell != partition:
            continue
        if status == "UNPLACED":
            raise CheckError(f"{def_path}: {name} is not placed")
        width, height = footprint(macros[cell][1:], orient)
        boxes.append((name, x / units, y / units, x / units + width, y / units + height))
    if len(boxes) != count:
        raise CheckError(f"{def_path}: {len(boxes)} instances of {partition}, expected {count}")

    # a channel lies between two partitions that face each other with no third between them
    gaps = []
    for first in boxes:
        for second in boxes:
            if first is second:
                continue
            x_overlap = min(first[3], second[3]) - max(first[1], second[1])
            y_overlap = min(first[4], second[4]) - max(first[2], second[2])
            if x_overlap > 0 and y_overlap > 0:
                raise CheckError(f"{first[0]} and {second[0]} overlap")
            if x_overlap > 0 and second[2] >= first[4]:
                low, high, span = first[4], second[2], (max(first[1], second[1]), min(first[3], second[3]))
                blocked = any(other[2] < high and other[4] > low and other[1] < span[1] and other[3] > span[0]
                              for other in boxes if other is not first and other is not second)
                if not blocked:
                    gaps.append((first[0], second[0], high - low))
            if y_overlap > 0 and second[1] >= first[3]:
                low, high, span = first[3], second[1], (max(first[2], second[2]), min(first[4], second[4]))
                blocked = any(other[1] < high and other[3] > low and other[2] < span[1] and other[4] > span[0]
                              for other in boxes if other is not first and other is not second)
                if not blocked:
                    gaps.append((first[0], second[0], high - low))
    if not gaps:
        raise CheckError(f"{def_path}: no two partitions face each other")
    lines = [f"channel {low} to {high}: {width:.3f} um against {limit:g} um in {def_path}" for low, high, width in gaps]
    faults = [f"channel between {low} and {high} is {width:.3f} um wide, above the limit of {limit:g} um"
              for low, high, width in gaps if width > limit]
    return lines, faults


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="dac_channel")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--target", action="append", default=[])
    args = parser.parse_args()
    targets = read_targets(args.target)

    line, faults = utilization(args.partition_def, args.lef, targets["partition_utilization_pct"])
    lines = [line]
    channel_lines, channel_faults = channels(args.top_def, args.lef, args.partition, args.instances,
                                             targets["partition_channel_um"])
    return finish("partition_area", faults + channel_faults, lines + channel_lines)


main_guard("partition_area", run)
