import argparse
import re

from check_common import CheckError, finish, main_guard, read_targets
from layout_files import physical_only, read_lef, read_netlist_cells

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="module=netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", action="append", default=[])
    args = parser.parse_args()
    limit = read_targets(args.target)["slvt_share_pct"]
    macros, _ = read_lef(args.lef)

    faults = []
    lines = []
    for item in args.level:
        module, _, netlist = item.partition("=")
        counts = {}
        skipped = 0
        blocks = 0
        for cell in read_netlist_cells(netlist, module):
            if cell not in macros:
                raise CheckError(f"{netlist}: cell {cell} is in none of the LEF files")
            cell_class = macros[cell][0]
            if cell_class.startswith("BLOCK") or cell_class.startswith("RING") or cell_class.startswith("PAD"):
                blocks += 1
                continue
            if physical_only(cell_class):
                skipped += 1
                continue
            vt = VT_SUFFIX.search(cell)
            if not vt:
                raise CheckError(f"{netlist}: standard cell {cell} has no threshold suffix")
            counts[vt.group(1)] = counts.get(vt.group(1), 0) + 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{netlist}: no standard cells in {module}")
        share = 100.0 * counts.get("SL", 0) / total
        mix = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
        lines.append(f"{module} ({netlist}): {total} standard cells ({mix}), SLVT {share:.1f}% against "
                     f"{limit:g}%; {skipped} tap, fill and decap cells and {blocks} macros not counted")
        if share > limit:
            faults.append(f"{module}: SLVT share {share:.1f}% above the limit of {limit:g}%")
    return finish("slvt_share", faults, lines)


main_guard("slvt_share", run)
