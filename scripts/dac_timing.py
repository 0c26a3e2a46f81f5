#!/usr/bin/env python3
import argparse
import os

from check_common import CheckError, main_guard, need_file

SCRIPT = "scripts/dac_timing.py"
CHANNELS = ("0", "1", "2", "3")
NUMBERS = ("period", "hold_limit", "setup_limit", "hold_change", "setup_change", "hold_margin", "setup_margin",
           "hold_slack", "setup_slack", "hold_uncertainty", "setup_uncertainty")


def read_record(path):
    need_file(path, "timing record")
    record = {"path": path, "windows": {}}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            key, _, rest = line.strip().partition(" ")
            if key in ("corner", "database", "parasitics", "constraints", "partition_view") and rest:
                record[key] = rest
            elif key == "window":
                fields = dict(item.split("=", 1) for item in rest.split() if "=" in item)
                try:
                    window = {name: float(fields[name]) for name in NUMBERS}
                    window["hold_bit"] = fields["hold_bit"]
                    window["setup_bit"] = fields["setup_bit"]
                    window["bits"] = int(fields["bits"])
                except (KeyError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed window: {line.strip()}")
                record["windows"][fields.get("channel")] = window
            elif key == "complete":
                complete = True
            elif key:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = [key for key in ("corner", "database", "parasitics", "constraints", "partition_view") if key not in record]
    missing += [f"channel {channel}" for channel in CHANNELS if channel not in record["windows"]]
    if missing or not complete:
        raise CheckError(f"{path}: incomplete record, missing {' '.join(missing) or 'its end'}")
    return record


def ps(value):
    return f"{value:,.1f}"


def table(records):
    first = records[0]
    window = first["windows"]["0"]
    lines = [f"written by {SCRIPT} from {first['database']}, timed by scripts/dac_timing.tcl in the functional mode",
             "",
             "DAC word buses of dac_serializer: the window in which dac<n>_data changes, in ps after the rising edge of "
             "dac<n>_clk,",
             "both at the serializer's pins, with 5% OCV and the common clock path credited.",
             f"The retimer's setup and hold leave changes from {ps(window['hold_limit'])} to {ps(window['setup_limit'])} ps "
             f"(word clock period {ps(window['period'])} ps).",
             "Slack is the margin less the clock uncertainty of the constraints "
             f"({ps(window['hold_uncertainty'])} ps hold, {ps(window['setup_uncertainty'])} ps setup).",
             ""]
    lines.append(f"{'corner':<7} {'channel':>7} {'earliest':>9} {'latest':>9} {'hold margin':>12} {'setup margin':>13} "
                 f"{'hold slack':>11} {'setup slack':>12}  earliest and latest bit")
    for record in records:
        for channel in CHANNELS:
            window = record["windows"][channel]
            lines.append(f"{record['corner']:<7} {channel:>7} {ps(window['hold_change']):>9} {ps(window['setup_change']):>9} "
                         f"{ps(window['hold_margin']):>12} {ps(window['setup_margin']):>13} {ps(window['hold_slack']):>11} "
                         f"{ps(window['setup_slack']):>12}  {window['hold_bit']} {window['setup_bit']}")
    early = min(record["windows"][channel]["hold_slack"] for record in records for channel in CHANNELS)
    late = min(record["windows"][channel]["setup_slack"] for record in records for channel in CHANNELS)
    lines += ["",
              "Route mismatch to the DAC pins (data route delay less word clock route delay) that the slack allows,",
              "each channel at its worse corner:",
              "",
              f"{'channel':>7} {'data earlier by':>16} {'data later by':>14}"]
    for channel in CHANNELS:
        lines.append(f"{channel:>7} {ps(min(record['windows'][channel]['hold_slack'] for record in records)):>16} "
                     f"{ps(min(record['windows'][channel]['setup_slack'] for record in records)):>14}")
    lines += ["",
              f"Every channel at both corners: data from {ps(early)} ps earlier to {ps(late)} ps later than its word clock,",
              f"or within {ps(min(early, late))} ps either way.",
              "",
              "inputs:"]
    for record in records:
        lines.append(f"  {record['corner']}: {record['database']}, {record['parasitics']}, {record['partition_view']}, "
                     f"{record['constraints']}")
    return lines, early, late


def constraints(records, early, late):
    reference = records[0]["windows"]["0"]
    output_max = reference["period"] - reference["setup_limit"]
    output_min = -reference["hold_limit"]
    lines = [f"# written by {SCRIPT} from {records[0]['database']}, timed by scripts/dac_timing.tcl at the "
             f"{' and '.join(record['corner'] for record in records)} corners",
             "# DAC word buses of dac_serializer at the chip level: each word clock is generated at the serializer's",
             "# dac<n>_clk pin and again at the retimer's clock pin, so that the routes of both the data and the clock",
             "# count, and the retimer's setup and hold stand as output delays at its data pins. Leave the output delays",
             "# out where the retimer's own timing view holds its setup and hold.",
             "#",
             "# Before reading, set for each channel n of 0 to 3, as objects of the chip's netlist:",
             "#   dac_clock_source(n)     the serializer's clk_tx pin",
             "#   dac_forwarded_clock(n)  the serializer's dac<n>_clk pin",
             "#   dac_clock_pin(n)        the word clock pin of the channel's DAC retimer",
             "#   dac_data_pins(n)        its data pins, bit b fed from dac<n>_data[b]",
             "# and dac_master_clock to the name of the chip's clock on the serializer's clk_tx pin. That clock must be",
             "# propagated, because the word clocks take their latency from it through the serializer's timing view.",
             "#",
             "# Measured at the serializer's pins, dac<n>_data changes in this window after the rising edge of",
             "# dac<n>_clk (ps):"]
    for record in records:
        for channel in CHANNELS:
            window = record["windows"][channel]
            lines.append(f"#   {record['corner']:<5} dac{channel}_data  {ps(window['hold_change'])} to "
                         f"{ps(window['setup_change'])}, hold slack {ps(window['hold_slack'])}, "
                         f"setup slack {ps(window['setup_slack'])}")
    lines += [f"# so the data route may be {ps(early)} ps faster or {ps(late)} ps slower than the clock route.",
              "",
              "foreach channel {0 1 2 3} {",
              "    # word clock at the serializer's pin and at the retimer",
              "    create_generated_clock -name clk_dac$channel -source $dac_clock_source($channel) "
              "-master_clock $dac_master_clock \\",
              "        -edges {7 11 15} $dac_forwarded_clock($channel)",
              "    create_generated_clock -name clk_dac${channel}_retimer -source $dac_forwarded_clock($channel) "
              "-master_clock clk_dac$channel \\",
              "        -divide_by 1 $dac_clock_pin($channel)",
              "    set_propagated_clock [get_clocks [list clk_dac$channel clk_dac${channel}_retimer]]",
              f"    set_clock_uncertainty -setup {reference['setup_uncertainty']:.1f} "
              "[get_clocks [list clk_dac$channel clk_dac${channel}_retimer]]",
              f"    set_clock_uncertainty -hold {reference['hold_uncertainty']:.1f} "
              "[get_clocks [list clk_dac$channel clk_dac${channel}_retimer]]",
              "",
              "    # retimer setup and hold",
              f"    set_output_delay -clock clk_dac${{channel}}_retimer -max {output_max:.1f} $dac_data_pins($channel)",
              f"    set_output_delay -clock clk_dac${{channel}}_retimer -min {output_min:.1f} $dac_data_pins($channel)",
              "",
              "    # The serializer's timing view shows dac<n>_data as an arc from clk_tx, although each word is launched",
              "    # only at the clk_tx edge at which the word register's clock rises, three core cycles before the",
              "    # forwarded edge that samples it, and then holds for four core cycles. Setup therefore counts from three",
              "    # core cycles before the capture edge and hold from the launch after it. The serializer's testbench",
              "    # asserts that each word changes only at the core clock edge one cycle after a rising edge of its",
              "    # dac<n>_clk.",
              "    set_multicycle_path -setup -start 3 -from [get_clocks $dac_master_clock] -to $dac_data_pins($channel)",
              "    set_multicycle_path -hold -start 3 -from [get_clocks $dac_master_clock] -to $dac_data_pins($channel)",
              "}"]
    return lines


def write_lines(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", nargs="+", required=True, help="one timing record a corner, slow first")
    parser.add_argument("--table", required=True)
    parser.add_argument("--sdc", required=True)
    arguments = parser.parse_args()

    records = [read_record(path) for path in arguments.record]
    sources = {(record["database"], record["constraints"]) for record in records}
    if len(sources) != 1:
        raise CheckError(f"the records come from different layouts or constraints: {sorted(sources)}")
    limits = {(window["period"], window["hold_limit"], window["setup_limit"], window["hold_uncertainty"],
               window["setup_uncertainty"])
              for record in records for window in record["windows"].values()}
    if len(limits) != 1:
        raise CheckError(f"the channels or corners differ in period, retimer limits or uncertainty: {sorted(limits)}")

    lines, early, late = table(records)
    write_lines(arguments.table, lines)
    write_lines(arguments.sdc, constraints(records, early, late))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    main_guard("dac timing", main)
