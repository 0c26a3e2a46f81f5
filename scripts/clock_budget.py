import argparse
import os
import re

from check_common import CheckError, finish, main_guard, need_file
from flat_session import add_arguments, read_pairs, run_session, snapshot

CORNERS = {"slow": "SS", "fast": "FF"}

# registers behind the partition's clock gates, as the gates' fan-out in the netlist shows them;
# the trace checks every choice against the gate on its path
GATED_REGISTERS = re.compile(r"\.u_skew_delay_line\.(staged|history|active_offset)\[|\.u_gearbox\.(head|second|spill)\["
                             r"|\.u_overlap_add\.tail_(first|second)\[")
INPUT_REGISTERS = re.compile(r"^u_input_port\.entry_data\[")

# pins that the flow's clock scripts name, in the order a path meets them
TOP_STAGES = [
    (r"^u_clock_generator\.u_root_mux\.u_mux/Y$", "port to root mux"),
    (r"^clock_root_delay_\d+/Y$", "top core tree delay cells"),
    (r"^clock_root_delay_input_\d+/Y$", "input registers' delay cells"),
    (r"^input_clock_root/Y$", "input registers' tree"),
    (r"^u_clock_generator\.cfg_divider\S*/(CLK|QN?)$", "clk_cfg divider"),
    (r"^u_clock_generator\.u_cfg_mux\.u_mux/Y$", "clk_cfg divider"),
    (r"^partition_trunk_\d+/Y$", "partition branch trunk"),
    (r"^partition_branch_centre/Y$", "partition branch centre"),
    (r"^partition_branch_\d+/Y$", "partition branch leaf"),
]
PARTITION_GATE = re.compile(r"\.u_gate/GCLK$")
TREE_BUFFER = re.compile(r"^clkbuf_\w+/Y$")

# a tree buffer belongs to the tree that hangs from the stage before it
TOP_TREES = {
    "port to root mux": "top tree",
    "top core tree delay cells": "top tree",
    "top tree": "top tree",
    "input registers' delay cells": "input registers' tree",
    "input registers' tree": "input registers' tree",
    "clk_cfg divider": "clk_cfg tree",
    "clk_cfg tree": "clk_cfg tree",
}
PARTITION_TREES = {
    "partition branch leaf": "partition tree",
    "partition tree": "partition tree",
    "clock gate": "partition tree behind the gate",
    "partition tree behind the gate": "partition tree behind the gate",
}

NUMBER = r"(-?\d+\.\d+)"
EDGE_LINE = re.compile(rf"^{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
SOURCE_LINE = re.compile(rf"^{NUMBER}\s+{NUMBER}\s+clock source latency$")
PORT_LINE = re.compile(rf"^{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)\s+\(in\)$")
PIN_LINE = re.compile(rf"^{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)\s+\((\S+)\)$")


def read_record(path):
    sinks = {}
    inputs = []
    for fields in read_pairs(need_file(path, "clock arrival record")):
        if fields[0] == "input":
            inputs.append(" ".join(fields))
        elif fields[0] == "clocks" and fields[1:] != ["propagated"]:
            raise CheckError(f"{path}: clocks are {' '.join(fields[1:])}, not propagated through a built tree")
        elif fields[0] == "sink":
            if len(fields) != 5:
                raise CheckError(f"{path}: unparsed line: {' '.join(fields)[:120]}")
            sinks[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    if not sinks:
        raise CheckError(f"{path}: no flops")
    return inputs, sinks


def choose_sinks(sinks, instances):
    def group(test):
        return [(pin, early, late) for pin, (clock, early, late) in sinks.items() if test(pin, clock)]

    def in_partition(pin):
        return pin.split("/")[0] in instances

    top = group(lambda pin, clock: clock == "clk_tx" and not in_partition(pin))
    core = group(lambda pin, clock: clock == "clk_tx" and not in_partition(pin) and not INPUT_REGISTERS.search(pin))
    gated = group(lambda pin, clock: clock == "clk_tx" and in_partition(pin) and GATED_REGISTERS.search(pin))
    free = group(lambda pin, clock: clock == "clk_tx" and in_partition(pin) and not GATED_REGISTERS.search(pin))
    inputs = group(lambda pin, clock: clock == "clk_tx" and INPUT_REGISTERS.search(pin))
    shadow = group(lambda pin, clock: clock == "clk_tx" and pin.startswith("u_config_shadow."))
    register_file = group(lambda pin, clock: clock == "clk_cfg" and pin.startswith("u_axi_regfile."))

    def latest(entries, label):
        if not entries:
            raise CheckError(f"the record holds no {label}")
        return max(entries, key=lambda entry: (entry[2], entry[0]))[0]

    def earliest(entries, label):
        if not entries:
            raise CheckError(f"the record holds no {label}")
        return min(entries, key=lambda entry: (entry[1], entry[0]))[0]

    # each choice with a stage that its clock path must pass, or must not pass; the top's latest
    # register may stand on the core tree or on the input registers' tree
    return [("latest top register", latest(top, "top clk_tx registers"), "clk_tx", ("clock gate", False)),
            ("latest core tree register", latest(core, "top clk_tx registers off the input registers' tree"),
             "clk_tx", ("top tree", True)),
            ("earliest top register", earliest(top, "top clk_tx registers"), "clk_tx", ("clock gate", False)),
            ("latest gated partition register", latest(gated, "gated partition registers"), "clk_tx",
             ("clock gate", True)),
            ("earliest free partition register", earliest(free, "free partition registers"), "clk_tx",
             ("clock gate", False)),
            ("earliest input register", earliest(inputs, "input registers"), "clk_tx", ("input registers' tree", True)),
            ("earliest config_shadow register", earliest(shadow, "config_shadow registers"), "clk_tx", ("top tree", True)),
            ("latest register file register", latest(register_file, "register file registers on clk_cfg"), "clk_cfg",
             ("clk_cfg tree", True))]


def read_paths(path):
    reports = {}
    current = None
    for line in open(path):
        if line.startswith("path "):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("max", "min"):
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            current = (fields[1], "late" if fields[2] == "max" else "early")
            reports[current] = []
        elif line.startswith("missing "):
            raise CheckError(f"{path}: the design has no pin {line.split()[1]}")
        elif line.startswith("not_register_clock "):
            raise CheckError(f"{path}: {line.split()[1]} is no register clock pin")
        elif line.startswith("  ") and current:
            reports[current].append(line[2:].rstrip("\n"))
    return reports


def launch_path(report, sink, kind, clock, where):
    text = [line.strip() for line in report]
    if any(line.startswith("No paths found") for line in text):
        raise CheckError(f"{where}: no {kind} path from {sink}")
    startpoint = next((line.split()[1] for line in text if line.startswith("Startpoint:")), None)
    if startpoint != sink.rsplit("/", 1)[0]:
        raise CheckError(f"{where}: the {kind} report starts at {startpoint}, not at {sink}")
    rule = next((number for number, line in enumerate(text) if line.startswith("---")), None)
    if rule is None or rule + 1 >= len(text):
        raise CheckError(f"{where}: the {kind} report of {sink} has no path table")
    edge = EDGE_LINE.match(text[rule + 1])
    if not edge or edge.group(3) != clock or edge.group(4) != "rise":
        raise CheckError(f"{where}: the {kind} path of {sink} does not open on a rising {clock} edge: {text[rule + 1]}")
    edge_time = float(edge.group(2))
    pins = []
    for line in text[rule + 2:]:
        port = PORT_LINE.match(line)
        pin = PIN_LINE.match(line)
        if SOURCE_LINE.match(line):
            continue
        if line.endswith("data arrival time"):
            break
        if port:
            if pins or port.group(3) != "clk_tx":
                raise CheckError(f"{where}: the {kind} clock path of {sink} enters at port {port.group(3)}")
            pins.append((port.group(3), "port", float(port.group(2)) - edge_time))
        elif pin:
            if not pins:
                raise CheckError(f"{where}: the {kind} clock path of {sink} does not start at the clk_tx port")
            pins.append((pin.group(3), pin.group(4), float(pin.group(2)) - edge_time))
            if pin.group(3) == sink:
                return pins
        else:
            raise CheckError(f"{where}: unparsed line in the {kind} clock path of {sink}: {line}")
    raise CheckError(f"{where}: the {kind} clock path does not reach {sink}")


def stage_of(pin, previous, instances, where):
    level, _, local = pin.partition("/")
    if level in instances and "/" in local:
        if PARTITION_GATE.search(local):
            return "clock gate"
        if TREE_BUFFER.match(local) and previous in PARTITION_TREES:
            return PARTITION_TREES[previous]
    else:
        for pattern, stage in TOP_STAGES:
            if re.match(pattern, pin):
                return stage
        if TREE_BUFFER.match(pin) and previous in TOP_TREES:
            return TOP_TREES[previous]
        # the divider's inverter keeps the name that synthesis gave it
        if re.match(r"^_\d+_/Y$", pin) and previous == "clk_cfg divider":
            return previous
    raise CheckError(f"{where}: no stage for clock pin {pin} after the {previous}")


def segments(pins, instances, where):
    stages = ["port to root mux"]
    for pin, cell, time in pins[1:-1]:
        stages.append(stage_of(pin, stages[-1], instances, where))
    stages.append(stages[-1])
    if "clock gate" in stages:
        stages = ["partition tree before the gate" if stage == "partition tree" else stage for stage in stages]
    result = []
    for (pin, cell, time), stage in zip(pins, stages):
        if not result or result[-1]["stage"] != stage:
            result.append({"stage": stage, "cells": set()})
        if cell != "port" and pin != pins[-1][0]:
            result[-1]["cells"].add(pin.rsplit("/", 1)[0])
        result[-1]["end"] = pin
        result[-1]["time"] = time
    return result


def budget(late, early, sink, where):
    if [(row["stage"], row["end"]) for row in late] != [(row["stage"], row["end"]) for row in early]:
        raise CheckError(f"{where}: the late and early clock paths of {sink} run through different pins")
    return [(row["stage"], len(row["cells"]), row["time"], low["time"], row["end"]) for row, low in zip(late, early)]


def rst_table(caption, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "",
             "   * - stage", "     - cells", "     - late (ps)", "     - early (ps)"]
    for stage, cells, late, early, end in rows:
        lines += [f"   * - {stage}", f"     - {cells}", f"     - {late:.1f}", f"     - {early:.1f}"]
    return lines + [""]


def run():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--record", nargs="+", required=True,
                        help="clock arrival records as corner=file; the slow one chooses the sinks")
    args = parser.parse_args()
    records = dict(item.partition("=")[::2] for item in args.record)
    if set(records) != set(CORNERS) or "" in records.values():
        raise CheckError(f"--record needs slow=FILE and fast=FILE, not {' '.join(args.record)}")
    arrivals = {}
    record_inputs = {}
    for corner, path in records.items():
        record_inputs[corner], arrivals[corner] = read_record(path)
    sinks = choose_sinks(arrivals["slow"], args.instances)

    netlists = f"{args.top_netlist} and {args.partition_netlist}"
    inputs = snapshot(args, list(CORNERS))
    for corner, path in records.items():
        if sorted(record_inputs[corner]) != sorted(inputs):
            raise CheckError(f"{path} was measured on other databases than the ones given here")
    os.environ["BUDGET_SINKS"] = " ".join(sorted({sink for _, sink, _, _ in sinks}))

    tables = {}
    for corner in CORNERS:
        out, path, seconds = run_session(args, "clock_budget.tcl", "func", corner)
        read_pairs(path)
        reports = read_paths(path)
        for label, sink, clock, (stage, present) in sinks:
            where = f"{CORNERS[corner]} {label}"
            paths = {}
            for kind in ("late", "early"):
                if (sink, kind) not in reports:
                    raise CheckError(f"{where}: the timer wrote no {kind} report for {sink}")
                pins = launch_path(reports[(sink, kind)], sink, kind, clock, where)
                paths[kind] = segments(pins, args.instances, where)
            rows = budget(paths["late"], paths["early"], sink, where)
            if sink not in arrivals[corner]:
                raise CheckError(f"{records[corner]} holds no arrival at {sink}")
            _, early, late = arrivals[corner][sink]
            if abs(rows[-1][2] - late) > 0.02 or abs(rows[-1][3] - early) > 0.02:
                raise CheckError(f"{where}: {sink} traced at {rows[-1][2]:.2f} late and {rows[-1][3]:.2f} early, "
                                 f"recorded at {late:.2f} and {early:.2f}")
            if (stage in [row[0] for row in rows]) != present:
                raise CheckError(f"{where}: the clock path of {sink} {'misses' if present else 'passes'} the {stage}")
            tables[(label, corner)] = rows

    lines = list(inputs)
    lines.append(f"sinks from {records['slow']}: the latest by late and the earliest by early arrival at SS")
    rst = [f".. clk_tx latency budget of {netlists}, arrivals after the edge at the clk_tx port", ""]
    for label, sink, clock, _ in sinks:
        for corner, name in CORNERS.items():
            rows = tables[(label, corner)]
            lines.append("")
            lines.append(f"{label}, {sink} ({clock}), {name}, arrival at the end of each segment in ps")
            lines.append(f"  {'stage':32s} {'cells':>5s} {'late':>7s} {'early':>7s}   segment end")
            for stage, cells, late, early, end in rows:
                lines.append(f"  {stage:32s} {cells:5d} {late:7.1f} {early:7.1f}   {end}")
            rst += rst_table(f"{label[0].upper()}{label[1:]} ``{sink}``, {name} ({clock})", rows)

    with open(os.path.join(args.out, "budget.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "budget.rst"), "w") as table:
        table.write("\n".join(rst))
    lines.append("")
    lines.append(f"tables in {args.out}/budget.txt and {args.out}/budget.rst")
    return finish("clock_budget", [], lines)


main_guard("clock_budget", run)
