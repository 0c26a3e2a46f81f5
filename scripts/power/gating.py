#!/usr/bin/env python3
"""Estimated saving of clock gates on register groups, from the sign-off power table and netlist."""

import argparse
import collections
import json
import re
import statistics
import sys

from breakdown import SEQUENTIAL, read_instances, register_of, table

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "dac_data", "dac_clk", "scan_out"}
PASS_THROUGH = re.compile(r"^(hold|rebuffer|load_slew|hold_input_|port_buffer_hold_)\d+$")

# group, duty entry, gates, enable mux removed, leaf buffers behind the gate, note
CANDIDATES = {
    "dac_channel": [
        ("gearbox.head", "gearbox.head.slot", 124, True, False, "one gate a slot of 8 flops, (write_head && row_hit) || take"),
        ("gearbox.head", "gearbox.head.union", 4, False, True, "one gate a sub-lane, write_head || take"),
        ("gearbox.second", "gearbox.second.slot", 124, True, False, "one gate a slot"),
        ("gearbox.second", "gearbox.second.union", 4, False, True, "one gate a sub-lane, write_second || carry_second || take"),
        ("gearbox.spill", "gearbox.spill.slot", 28, True, False, "one gate a slot"),
        ("gearbox.spill", "gearbox.spill.union", 4, False, True, "one gate a sub-lane, carry_spill"),
        ("skew_delay_line.staged", "skew_delay_line.staged", 4, True, True, "word_stage"),
        ("skew_delay_line.history", "skew_delay_line.history", 4, True, True, "rst || word_stage"),
        ("skew_delay_line.active_offset", "skew_delay_line.active_offset", 0, True, True, "shares the history gates"),
        ("overlap_add.tail_first", "overlap_add.tail_first", 1, True, True, "tail_first_load"),
        ("overlap_add.tail_second", "overlap_add.tail_second", 1, True, True, "tail_second_load"),
        ("channel_input.data", "channel_input.data.valid", 1, False, True, "every cycle now, row_valid as the enable"),
        ("overlap_add.sum", "overlap_add.sum.valid", 1, False, True, "every cycle now, valid as the enable"),
        ("sample_scaler.codes", "sample_scaler.codes.valid", 1, False, True, "every cycle now, sum_valid as the enable"),
    ],
    "dac_serializer": [
        ("input_port.entry_data", "input_port.entry_data.valid", 8, False, True, "every cycle now, entry as the enable"),
        ("corner_turn.row_data", "corner_turn.row_data.valid", 4, False, True, "every cycle now, fetch_valid as the enable"),
        ("corner_turn.bank_address", "corner_turn.bank_address.access", 1, False, True, "every cycle now, a bank access as the enable"),
        ("config_shadow.cfg_offset", "config_shadow.settings.input_change", 1, False, True, "every cycle now, needs a settings-written strobe"),
        ("config_shadow.cfg_scale", "config_shadow.settings.input_change", 0, False, True, "shares the cfg_offset gate"),
        ("axi_regfile.channel_offset", "axi_regfile.channel_settings", 4, True, True, "channel_write, on clk_cfg"),
        ("axi_regfile.channel_scale", "axi_regfile.channel_settings", 0, True, True, "shares the channel_offset gates"),
        ("axi_regfile.read_data", "axi_regfile.read_data", 1, True, True, "read_accept, on clk_cfg"),
    ],
}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, connection in pins.items():
            # macro buses are connected as concatenations
            nets = [net.strip() for net in connection.strip("{}").split(",")] if connection.startswith("{") else [connection]
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads


def hold_mux(name, cells, drivers, loads):
    """Cells that feed a flop's own output back to its D pin, found one level behind D."""
    cell, pins = cells[name]
    source = drivers.get(pins.get("D"))
    while source and PASS_THROUGH.match(source):
        source = drivers.get(cells[source][1].get("A"))
    if not source or source.startswith(("clkbuf", "scan_")):
        return []
    outputs = {pins[pin] for pin in ("QN", "Q") if pin in pins}
    found = []
    for pin, net in cells[source][1].items():
        if pin in OUTPUTS:
            continue
        if net in outputs:
            found.append(source)
            continue
        inverter = drivers.get(net)
        if inverter and cells[inverter][0].startswith("INV") and cells[inverter][1].get("A") in outputs:
            found.append(source)
            if len(loads[net]) == 1:
                found.append(inverter)
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CANDIDATES))
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("duty", help="duty.json of load_duty.py")
    parser.add_argument("--steady", action="store_true", help="use the steady duties instead of the run's")
    parser.add_argument("--scope", help="take the duties of this instance, such as u_channel0 in the top's run")
    args = parser.parse_args()

    power = {name: (cell, internal, total) for name, cell, internal, _, _, total in read_instances(args.instances)}
    cells, drivers, loads = read_netlist(args.netlist)
    with open(args.duty) as handle:
        runs = json.load(handle)

    # the level's own scope (the bench's partition, or the top without its partitions), or the one named
    if args.scope:
        scopes = [scope for run in runs.values() for scope in run["groups"]
                  if scope.endswith(f".{args.scope}.u_load_monitor")]
    else:
        scopes = [scope for scope in runs[args.level]["groups"] if "u_channel" not in scope]
    if len(scopes) != 1:
        sys.exit(f"{args.duty}: expected one scope of {args.level}, found {scopes}")
    duties = next(run["groups"][scopes[0]] for run in runs.values() if scopes[0] in run["groups"])

    # flops, their leaf buffers and their hold muxes
    groups = collections.defaultdict(lambda: {"flops": 0, "internal": [], "mux": 0.0, "mux_flops": 0, "leaves": collections.Counter()})
    sinks = collections.Counter()
    for name, (cell, pins) in cells.items():
        if not SEQUENTIAL.match(cell) or "CLK" not in pins or name.startswith("spare_"):
            continue
        leaf = drivers.get(pins["CLK"])
        sinks[leaf] += 1
        group = groups[register_of(name)]
        group["flops"] += 1
        group["internal"].append(power[name][1])
        group["leaves"][leaf] += 1
        mux = hold_mux(name, cells, drivers, loads)
        if mux:
            group["mux_flops"] += 1
            group["mux"] += sum(power[item][2] for item in mux)

    rows = []
    saving_sum = 0.0
    for group_name, entry, gates, mux_removed, leaves_gated, note in CANDIDATES[args.level]:
        group = groups.get(group_name)
        if group is None or entry not in duties:
            sys.exit(f"{args.level}: no flops of {group_name} or no duty {entry}")
        values = duties[entry]
        if args.steady and values["steady_edges"] > 0:
            duty = values["steady_loads"] / (values["steady_edges"] * values["units"])
        else:
            duty = values["loads"] / (values["edges"] * values["units"])
        internal = sum(group["internal"])
        gate_cost = statistics.median(group["internal"])
        leaf = 0.0
        for leaf_name, count in group["leaves"].items():
            if leaf_name and leaf_name.startswith("clkbuf"):
                leaf += power[leaf_name][2] * count / sinks[leaf_name]
        mux = group["mux"] if mux_removed else 0.0
        saving = (internal * (1 - duty) + mux + (leaf * (1 - duty) if leaves_gated else 0.0) - gates * gate_cost)
        rows.append((group_name, note, group["flops"], f"{duty:.3f}", f"{internal:.3f}",
                     f"{group['mux']:.3f} ({group['mux_flops']})", f"{leaf:.3f}", gates, f"{1e3 * gate_cost:.2f}",
                     f"{saving:.3f}"))
    print(table(["register group", "gate and enable", "flops", "duty", "flop internal mW",
                 "hold mux mW (flops)", "leaf share mW", "gates", "gate uW", "saving mW"],
                rows, "llrrrrrrrr"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
