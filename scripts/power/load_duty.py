#!/usr/bin/env python3
"""Load-enable duty of register groups on the workload test of both benches."""

import argparse
import json
import pathlib
import subprocess
import sys

RUNS = [
    ("dac_channel", "tb/dac_channel.f", "dac_channel_tb"),
    ("dac_serializer", "tb/dac_serializer.f", "dac_serializer_tb"),
]
MONITOR = "tb/load_duty_monitor.sv"
FIELDS = ["clock", "edges", "units", "loads", "changes", "steady_edges", "steady_loads"]


def simulate(simulator, repository, out, level, files, top, seed):
    log = out / f"{level}_seed{seed}.log"
    command = simulator.split() + ["-f", files, MONITOR, "--top", top, "--seed", str(seed), "+test=workload"]
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=repository, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    if result.returncode != 0 or "BENCH PASS" not in text:
        sys.exit(f"{level} seed {seed}: simulation failed (exit {result.returncode}), see {log}")

    groups = {}
    windows = {}
    checks = 0
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LOAD"]:
            if len(words) != 10:
                sys.exit(f"{log}: unparsed line: {line}")
            scope, group = words[1], words[2]
            values = [words[3]] + [int(word) for word in words[4:]]
            groups.setdefault(scope, {})[group] = dict(zip(FIELDS, values))
        elif words[:1] == ["LOAD_WINDOW"]:
            windows[words[1]] = dict(zip(words[2::2], (int(word) for word in words[3::2])))
        elif words[:1] == ["LOAD_CHECK"]:
            checks += 1
            if len(words) != 6 or words[3] != words[5]:
                sys.exit(f"{log}: the gearbox slot writes do not add up to the accepted codes: {line}")
    if not groups or checks != sum(1 for scope in groups if "u_channel" in scope or level == "dac_channel"):
        sys.exit(f"{log}: LOAD or LOAD_CHECK lines missing")
    return command, groups, windows


CONDITIONS = {
    "gearbox.head.union": "write_head || take, a sub-lane",
    "gearbox.head.slot": "(write_head && row_hit) || take, a slot",
    "gearbox.second.union": "write_second || carry_second || take",
    "gearbox.second.slot": "the RTL's condition, a slot",
    "gearbox.spill.union": "carry_spill",
    "gearbox.spill.slot": "carry_spill && carry_hit, a slot",
    "skew_delay_line.staged": "word_stage",
    "skew_delay_line.history": "rst || word_stage",
    "skew_delay_line.active_offset": "rst || word_stage",
    "overlap_add.tail_first": "tail_first_load",
    "overlap_add.tail_second": "tail_second_load",
    "overlap_add.sum": "every cycle",
    "overlap_add.sum.valid": "valid, not in the RTL",
    "channel_input.data": "every cycle",
    "channel_input.data.valid": "row_valid, not in the RTL",
    "sample_scaler.codes": "every cycle",
    "sample_scaler.codes.valid": "sum_valid, not in the RTL",
    "channel_input.block_settings": "row_valid && row_first",
    "word_register.word": "every clk_dac edge",
    "input_port.entry_data": "every cycle",
    "input_port.entry_data.valid": "entry, not in the RTL",
    "input_port.rotate_select": "every cycle",
    "corner_turn.bank_address": "every cycle",
    "corner_turn.bank_address.access": "a bank access next cycle, not in the RTL",
    "corner_turn.row_data": "every cycle",
    "corner_turn.row_data.valid": "fetch_valid, not in the RTL",
    "config_shadow.settings": "every cycle",
    "config_shadow.settings.input_change": "register file value differs from the copy",
    "axi_regfile.channel_settings": "channel_write",
    "axi_regfile.read_data": "read_accept",
}


def loads_of(listed):
    return {group: (v["edges"], v["loads"], v["steady_edges"], v["steady_loads"]) for group, v in listed.items()}


def duty(values):
    return f"{values['loads'] / (values['edges'] * values['units']):.3f}"


def steady(values):
    if values["steady_edges"] <= 0:
        return ""
    return f"{values['steady_loads'] / (values['steady_edges'] * values['units']):.3f}"


def changed(values):
    if values["changes"] < 0:
        return ""
    return f"{values['changes'] / (values['edges'] * values['units']):.3f}"


def table(headers, rows, left):
    widths = [max(len(str(header)), *(len(str(row[i])) for row in rows)) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) if i < left else str(v).rjust(w)
                               for i, (v, w) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command line, without files, top and seed")
    parser.add_argument("--repository", default=".", help="checkout holding rtl/ and tb/")
    parser.add_argument("--out", required=True, help="folder for logs and duty.json")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    args = parser.parse_args()

    repository = pathlib.Path(args.repository).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not (repository / MONITOR).is_file():
        sys.exit(f"{repository / MONITOR} is missing")

    results = {}
    for level, files, top in RUNS:
        first = None
        for seed in args.seeds:
            command, groups, windows = simulate(args.sim, repository, out, level, files, top, seed)
            if first is None:
                first = (command, groups, windows)
                continue
            # loads follow the bench's schedule, so another seed must give the same counts
            for scope, listed in groups.items():
                for group, values in listed.items():
                    if values["loads"] != first[1][scope][group]["loads"]:
                        sys.exit(f"{level}: {scope} {group} loads {values['loads']} with seed {seed}, "
                                 f"{first[1][scope][group]['loads']} with seed {args.seeds[0]}")
        command, groups, windows = first
        # the simulator is named in the tools' make include alone
        shown = ["SIM"] + command[len(args.sim.split()):]
        results[level] = {"command": " ".join(shown), "seeds": args.seeds, "windows": windows, "groups": groups}

    (out / "duty.json").write_text(json.dumps(results, indent=1) + "\n")

    # the partition bench, with its groups as seen in the top's run beside it
    channel = results["dac_channel"]
    top = results["dac_serializer"]
    own = next(iter(channel["groups"].values()))
    in_top = [listed for scope, listed in top["groups"].items() if ".u_channel" in scope]
    top_own = next(listed for scope, listed in top["groups"].items() if ".u_channel" not in scope)
    if any(loads_of(listed) != loads_of(in_top[0]) for listed in in_top):
        sys.exit("the four partitions of the top's run differ in their loads")

    for result in (channel, top):
        print(f"``{result['command']}``, loads equal for seeds {', '.join(map(str, result['seeds']))}:")
        print()
        for scope, window in result["windows"].items():
            print(f"* {scope}: " + ", ".join(f"{key} {value}" for key, value in window.items()))
        print()

    rows = []
    for group, values in own.items():
        other = in_top[0][group]
        rows.append((group, CONDITIONS[group], duty(values), steady(values), changed(values),
                     duty(other), steady(other)))
    print(table(["register group", "load condition", "duty", "steady", "changed", "duty in top run",
                 "steady in top run"], rows, 2))
    print()
    rows = []
    for group, values in top_own.items():
        rows.append((group, CONDITIONS[group], values["clock"], values["edges"], values["loads"], duty(values),
                     steady(values), changed(values)))
    print(table(["register group", "load condition", "clock", "cycles", "loads", "duty", "steady", "changed"],
                rows, 3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
