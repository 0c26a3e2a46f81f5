import argparse

from check_common import CheckError, finish, main_guard, need_file, read_targets
from flat_session import read_pairs


def read_dump(path, instances):
    header = {}
    sinks = {}
    pairs = []
    ports = {}
    faults = []
    for fields in read_pairs(need_file(path, "clock arrival record")):
        kind = fields[0]
        if kind == "sink" and len(fields) == 5:
            pin, clock = fields[1], fields[2]
            level = next((instance for instance in instances if pin.startswith(instance + "/")), "top")
            if clock == "clk_tx" or clock == "clk_cfg":
                domain = clock
            elif clock.startswith("clk_dac_") and clock[len("clk_dac_"):] in instances:
                domain = "clk_dac"
            else:
                faults.append(f"{pin} runs on {clock}, which is none of clk_tx, clk_cfg or a word register clock")
                continue
            early, late = float(fields[3]), float(fields[4])
            sinks[pin] = (level, domain, clock, early, late, (early + late) / 2)
        elif kind == "pair" and len(fields) == 5:
            pairs.append(tuple(fields[1:]))
        elif kind == "port" and len(fields) == 4:
            ports[fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "sink_clocks":
            faults.append(f"{fields[1]} sees {fields[2]} clocks")
        elif kind == "pair_endpoint_without_clock_pin":
            faults.append(f"crossing endpoint {fields[1]} has no register clock pin")
        elif kind == "input":
            header.setdefault("inputs", []).append(" ".join(fields[1:]))
        elif kind in ("top_netlist", "partition_netlist", "parasitics", "clocks", "unclocked_registers",
                      "tied_clock_registers", "dividers_left_out", "sinks", "complete"):
            header[kind] = " ".join(fields[1:])
        else:
            raise CheckError(f"{path}: unparsed line: {' '.join(fields)[:120]}")
    if header.get("unclocked_registers", "0") != "0":
        faults.append(f"{header['unclocked_registers']} register clock pins see no clock")
    if not sinks:
        raise CheckError(f"{path}: no flops")
    source = "; ".join(header.get("inputs", [])) + f"; clocks {header.get('clocks')}, {header.get('dividers_left_out')} dividers left out"
    if header.get("tied_clock_registers", "0") != "0":
        source += f", {header['tied_clock_registers']} spare flops with a tied clock left out"
    if header.get("clocks") != "propagated":
        faults.append(f"clocks are {header.get('clocks')}, not propagated through a built tree")
    return source, sinks, pairs, ports, faults


def spread(values):
    return max(values) - min(values)


def skew(corner, sinks, pairs, instances, targets):
    lines = []
    faults = []
    limit = targets["partition_skew_ps"]
    for instance in instances:
        for domain in ("clk_tx", "clk_dac"):
            values = [sink[5] for sink in sinks.values() if sink[0] == instance and sink[1] == domain]
            if not values:
                faults.append(f"{corner}: no {domain} flops in {instance}")
                continue
            lines.append(f"{corner}: {instance} {domain} skew {spread(values):.1f} ps against {limit:g} "
                         f"({len(values)} flops, arrival {min(values):.1f} to {max(values):.1f})")
            if spread(values) > limit:
                faults.append(f"{corner}: {instance} {domain} skew {spread(values):.1f} ps above {limit:g} ps")
    limit = targets["hierarchy_skew_ps"]
    for domain in ("clk_tx", "clk_cfg", "clk_dac"):
        values = [sink[5] for sink in sinks.values() if sink[1] == domain]
        if not values:
            faults.append(f"{corner}: no {domain} flops")
            continue
        lines.append(f"{corner}: {domain} across the levels, skew {spread(values):.1f} ps against {limit:g} "
                     f"({len(values)} flops, arrival {min(values):.1f} to {max(values):.1f})")
        if spread(values) > limit:
            faults.append(f"{corner}: {domain} skew across the levels {spread(values):.1f} ps above {limit:g} ps")

    # reported, not judged: the latest partition register at its late arrival against the
    # earliest top register at its early arrival
    late = [(sink[4], pin) for pin, sink in sinks.items() if sink[1] == "clk_tx" and sink[0] != "top"]
    early = [(sink[3], pin) for pin, sink in sinks.items() if sink[1] == "clk_tx" and sink[0] == "top"]
    if late and early:
        (late_time, late_pin), (early_time, early_pin) = max(late), min(early)
        lines.append(f"{corner}: clk_tx late against early {late_time - early_time:.1f} ps: latest partition register "
                     f"{late_pin} late {late_time:.1f} ps, earliest top register {early_pin} early {early_time:.1f} ps")
    limit = targets["crossing_skew_ps"]
    worst = {}
    for launch_clock, capture_clock, launch_pin, capture_pin in pairs:
        for pin in (launch_pin, capture_pin):
            if pin not in sinks:
                raise CheckError(f"{corner}: crossing flop {pin} has no recorded clock arrival")
        difference = sinks[capture_pin][5] - sinks[launch_pin][5]
        key = (sinks[launch_pin][1], sinks[capture_pin][1])
        count, largest, example = worst.get(key, (0, 0.0, None))
        if example is None or abs(difference) > abs(largest):
            largest, example = difference, (launch_pin, capture_pin)
        worst[key] = (count + 1, largest, example)
        if abs(difference) > limit:
            faults.append(f"{corner}: crossing pair {launch_pin} to {capture_pin}: capture minus launch "
                          f"{difference:.1f} ps, beyond {limit:g} ps")
    for key in (("clk_cfg", "clk_tx"), ("clk_tx", "clk_cfg"), ("clk_tx", "clk_dac")):
        if key not in worst:
            faults.append(f"{corner}: no crossing flop pair from {key[0]} to {key[1]}")
    for (launch, capture), (count, largest, example) in sorted(worst.items()):
        lines.append(f"{corner}: {launch} to {capture}: {count} flop pairs, largest capture minus launch "
                     f"{largest:.1f} ps against {limit:g} ({example[0]} to {example[1]})")
    return lines, faults


def insertion(corner, sinks, instances, targets):
    groups = [("clk_tx top flops", lambda sink: sink[1] == "clk_tx" and sink[0] == "top", "clk_tx_top_insertion_ps"),
              ("clk_tx partition flops", lambda sink: sink[1] == "clk_tx" and sink[0] != "top",
               "clk_tx_partition_insertion_ps"),
              ("clk_cfg flops", lambda sink: sink[1] == "clk_cfg", "clk_cfg_insertion_ps"),
              ("clk_dac flops", lambda sink: sink[1] == "clk_dac", "clk_dac_insertion_ps")]
    lines = []
    faults = []
    for label, member, key in groups:
        late = [sink[4] for sink in sinks.values() if member(sink)]
        limit = targets[key]
        if not late:
            faults.append(f"{corner}: no {label}")
            continue
        lines.append(f"{corner}: {label} insertion delay from the clk_tx port {max(late):.1f} ps latest, "
                     f"{sum(late) / len(late):.1f} ps mean, late arrival with derates, against {limit:g} ({len(late)} flops)")
        if max(late) > limit:
            faults.append(f"{corner}: {label} insertion delay {max(late):.1f} ps above {limit:g} ps")
    return lines, faults


def word_clocks(corner, ports, targets, count):
    limit = targets["word_clock_spread_ps"]
    if len(ports) != count:
        raise CheckError(f"{corner}: {len(ports)} word clock ports recorded, expected {count}")
    lines = []
    faults = []
    for index, label in ((0, "early"), (1, "late")):
        values = [ports[name][index] for name in sorted(ports)]
        text = ", ".join(f"{name} {ports[name][index]:.1f}" for name in sorted(ports))
        lines.append(f"{corner}: word clock spread ({label}) {spread(values):.1f} ps against {limit:g} ({text})")
        if spread(values) > limit:
            faults.append(f"{corner}: word clock spread ({label}) {spread(values):.1f} ps above {limit:g} ps")
    return lines, faults


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["skew", "insertion", "word_clocks"], required=True)
    parser.add_argument("--record", nargs="+", required=True, help="corner=file")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--target", action="append", default=[])
    args = parser.parse_args()
    targets = read_targets(args.target)
    lines = []
    faults = []
    for item in args.record:
        corner, _, path = item.partition("=")
        source, sinks, pairs, ports, dump_faults = read_dump(path, args.instances)
        lines.append(f"{corner}: {path} from {source}")
        faults += dump_faults
        if args.check == "skew":
            more_lines, more_faults = skew(corner, sinks, pairs, args.instances, targets)
        elif args.check == "insertion":
            more_lines, more_faults = insertion(corner, sinks, args.instances, targets)
        else:
            more_lines, more_faults = word_clocks(corner, ports, targets, len(args.instances))
        lines += more_lines
        faults += more_faults
    return finish(args.check, faults, lines)


main_guard("clock_checks", run)
