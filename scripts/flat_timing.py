import argparse

from check_common import CheckError, finish, main_guard, read_targets
from flat_session import add_arguments, read_pairs, run_session, snapshot

# setup is judged at the slow corner, hold at both
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def number(summary, key, path):
    if key not in summary:
        raise CheckError(f"{path} has no {key}")
    if summary[key] == "none":
        return None
    try:
        return float(summary[key])
    except ValueError:
        raise CheckError(f"{path}: {key} is not a number: {summary[key]}")


def run():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--sessions", nargs="+", default=[f"{mode}_{corner}" for mode, corner in SESSIONS])
    args = parser.parse_args()
    targets = read_targets(args.target)
    sessions = [tuple(item.split("_")) for item in args.sessions]

    lines = snapshot(args, sorted({corner for _, corner in sessions}))
    faults = []
    for mode, corner in sessions:
        out, path, seconds = run_session(args, "flat_timing.tcl", mode, corner)
        summary = {fields[0]: " ".join(fields[1:]) for fields in read_pairs(path)}
        if corner == "slow" and mode == sessions[0][0]:
            lines.append(f"top {summary['top_netlist']}, partition {summary['partition_netlist']} in "
                         f"{' '.join(args.instances)}, parasitics {summary['parasitics']}, clocks {summary['clocks']}")
        references = [(key[len("reference_"):], value.split()) for key, value in summary.items() if key.startswith("reference_")]
        for clock, (mean, count, pin) in references:
            if count == "0":
                lines.append(f"{mode} {corner}: port budgets on {clock} count from its edge, as no top register sees it")
            else:
                lines.append(f"{mode} {corner}: port budgets on {clock} count from {pin}, nearest the mean arrival of "
                             f"{mean} ps at {count} top registers, in {summary['constraints']}")
        unclocked = number(summary, "unclocked_registers", path)
        if unclocked:
            faults.append(f"{mode} {corner}: {unclocked:.0f} register clock pins see no clock")
        checks = [("setup", targets["setup_slack_ps"])] if corner == "slow" else []
        checks.append(("hold", targets["hold_slack_ps"]))
        figures = []
        for kind in ("setup", "hold"):
            wns = number(summary, f"{kind}_wns_ps", path)
            tns = number(summary, f"{kind}_tns_ps", path)
            boundary = number(summary, f"boundary_{kind}_wns_ps", path)
            internal = summary.get(f"internal_{kind}_wns_ps")
            port = summary.get(f"port_{kind}_wns_ps")
            judged = kind in dict(checks)
            figures.append(f"{kind} WNS {wns:.1f} TNS {tns:.1f} (register to register {internal}, ports {port}), boundary WNS "
                           f"{'none' if boundary is None else f'{boundary:.1f}'} ({summary.get(f'boundary_{kind}_path')})"
                           f"{'' if judged else ' (not judged)'}")
            if judged and wns < dict(checks)[kind]:
                faults.append(f"{mode} {corner}: {kind} WNS {wns:.1f} ps below {dict(checks)[kind]:g} ps "
                              f"(TNS {tns:.1f} ps), see {out}/{kind}_end.txt")
        # the reset assertion paths: the constraints make the timer search through the clear arcs, and
        # without that it finds only the synchronizers' clear pins
        if summary.get("reset_clear_arcs") != "1":
            faults.append(f"{mode} {corner}: the timer did not search through the clear arcs")
        reset_endpoints = number(summary, "reset_endpoints", path)
        if not reset_endpoints:
            faults.append(f"{mode} {corner}: no path from the reset ports")
        arcs = "searched" if summary.get("reset_clear_arcs") == "1" else "not searched"
        figures.append(f"reset assertion to {reset_endpoints:.0f} endpoints (clear arcs {arcs}), setup WNS "
                       f"{summary.get('reset_setup_wns_ps')}")
        unannotated = number(summary, "unannotated_drivers", path)
        excused = number(summary, "unannotated_excused", path)
        if unannotated:
            faults.append(f"{mode} {corner}: {unannotated:.0f} loaded drivers without parasitics, see {out}/annotation.txt")
        figures.append(f"{excused:.0f} tie cells and unloaded drivers without parasitics")
        tied = number(summary, "tied_clock_registers", path)
        if tied:
            figures.append(f"{tied:.0f} spare flops with a tied clock left out")
        lines.append(f"{mode} {corner} ({seconds:.0f} s): " + "; ".join(figures) + f"; paths in {out}")
    return finish("flat_timing", faults, lines)


main_guard("flat_timing", run)
