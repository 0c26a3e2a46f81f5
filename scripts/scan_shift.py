import argparse
import os
import random
import re
import shlex
import time

from check_common import CheckError, finish, main_guard, need_file, run_logged
from layout_files import open_text, physical_only, read_lef

EXTRA_CYCLES = 64


def read_chains(path):
    chains = []
    current = None
    with open(need_file(path, "chain list")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)", text)
            member = re.fullmatch(r"(\d+) (\d+) (\S+) ([01])", text)
            if header:
                if current and current["seen"] != current["length"]:
                    raise CheckError(f"{path}: chain {current['index']} lists {current['seen']} of {current['length']} flops")
                current = {"index": int(header.group(1)), "scan_in": int(header.group(2)),
                           "scan_out": int(header.group(3)), "clock": header.group(4),
                           "length": int(header.group(5)), "seen": 0, "last_inverted": None}
                if current["index"] != len(chains):
                    raise CheckError(f"{path}:{number}: chain {current['index']} out of order")
                chains.append(current)
            elif member and current:
                if int(member.group(1)) != current["index"] or int(member.group(2)) != current["seen"] + 1:
                    raise CheckError(f"{path}:{number}: flop out of order in chain {current['index']}")
                current["seen"] += 1
                current["last_inverted"] = member.group(4) == "1"
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {text[:100]}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    if current["seen"] != current["length"]:
        raise CheckError(f"{path}: chain {current['index']} lists {current['seen']} of {current['length']} flops")
    result = []
    for chain in chains:
        if chain["length"] == 0:
            raise CheckError(f"{path}: chain {chain['index']} is empty")
        # the last flop's QN reaches the port through an inverter on an odd chain, a buffer on an even one
        inverted = chain["last_inverted"] ^ (chain["length"] % 2 == 1)
        result.append((chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"], inverted))
    return result


def read_ports(path, module):
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, (width or "").strip(), name.strip()))
    if not ports:
        raise CheckError(f"{path}: no port declarations in {module}")
    return ports


def write_bench(path, module, ports, clock, held, cycles, pattern_file, output_file):
    lines = ["module scan_shift_tb;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    names = {name for _, _, name in ports}
    for required in ("scan_in", "scan_out", "scan_en", "test_mode", clock):
        if required not in names:
            raise CheckError(f"{module} has no port {required}")
    for direction, width, name in ports:
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"  logic {width + ' ' if width else ''}{name} = '{value};")
        else:
            lines.append(f"  wire {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += ["", f"  {module} dut (", connections, "  );", "",
              f"  logic [$bits(scan_in)-1:0] pattern [{cycles}];",
              "  int channel;", "",
              "  initial begin",
              f'    $readmemb("{pattern_file}", pattern);',
              f'    channel = $fopen("{output_file}", "w");',
              "    test_mode = 1'b1;",
              "    scan_en = 1'b1;",
              f"    {clock} = 1'b0;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #1;",
              "      scan_in = pattern[cycle];",
              "      #3;",
              '      $fwrite(channel, "%b\\n", scan_out);',
              "      #1;",
              f"      {clock} = 1'b1;",
              "      #5;",
              f"      {clock} = 1'b0;",
              "    end",
              "    $fclose(channel);",
              '    $display("SCAN SHIFT DONE");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_stubs(path, lefs, netlists):
    macros, _ = read_lef(lefs)
    used = set()
    for netlist in netlists:
        with open_text(netlist) as handle:
            used.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", handle.read(), re.M))
    with open(path, "w") as handle:
        for cell in sorted(used):
            if cell in macros and physical_only(macros[cell][0]):
                handle.write(f"module {cell} ();\nendmodule\n")


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its partitions'")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition-instances", nargs="*", default=[])
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=value held during shift")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist + args.models:
        need_file(path, "input")

    # chains of the level, then each partition copy's chains on the ports after them
    chains = read_chains(args.chains)
    if args.partition_instances:
        partition = read_chains(args.partition_chains)
        first = max(chain[1] for chain in chains) + 1
        for copy, instance in enumerate(args.partition_instances):
            for scan_in, scan_out, clock, length, inverted in partition:
                chains.append((first + copy * len(partition) + scan_in, first + copy * len(partition) + scan_out,
                               f"{instance} {clock}", length, inverted))

    ports = read_ports(args.netlist[0], args.level)
    widths = {name: width for _, width, name in ports}
    scan_width = int(re.fullmatch(r"\[(\d+):0\]", widths["scan_in"]).group(1)) + 1 if widths.get("scan_in") else 1
    if sorted(chain[0] for chain in chains) != list(range(scan_width)):
        raise CheckError(f"the chain lists cover scan_in ports {sorted(chain[0] for chain in chains)}, "
                         f"but {args.level} has {scan_width}")

    cycles = max(chain[3] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(f"{args.level} scan shift")
    patterns = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for row in patterns:
            handle.write("".join(str(row[bit]) for bit in reversed(range(scan_width))) + "\n")

    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        held[name] = int(value)
    output_file = os.path.join(args.out, "scan_out.txt")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.level, ports, args.clock, held, cycles, pattern_file, output_file)
    stubs = os.path.join(args.out, "physical_cells.v")
    write_stubs(stubs, args.lef, args.netlist)
    if os.path.exists(output_file):
        os.remove(output_file)

    command = shlex.split(args.sim) + args.models + [stubs] + args.netlist + [bench, "--top", "scan_shift_tb"]
    log = os.path.join(args.out, "sim.log")
    start = time.time()
    status = run_logged(command, log, args.timeout)
    seconds = time.time() - start
    if status != 0:
        raise CheckError(f"the simulator stopped with status {status}, see {log}")
    with open(log) as handle:
        if "SCAN SHIFT DONE" not in handle.read():
            raise CheckError(f"the bench did not finish, see {log}")
    with open(need_file(output_file, "scan output record")) as handle:
        samples = [line.strip() for line in handle]
    if len(samples) != cycles or any(len(sample) != scan_width for sample in samples):
        raise CheckError(f"{output_file}: expected {cycles} samples of {scan_width} bits")

    # the bit shifted in before edge j leaves scan_out after edge length + j
    lines = [f"{' '.join(command)[:300]}", f"{cycles} shift cycles of 10 ns in {seconds:.0f} s, log {log}"]
    faults = []
    for scan_in, scan_out, clock, length, inverted in sorted(chains):
        column = scan_width - 1 - scan_out
        mismatches = []
        for step in range(EXTRA_CYCLES):
            expected = str(patterns[step][scan_in] ^ inverted)
            seen = samples[length + step][column]
            if seen != expected:
                mismatches.append((step, expected, seen))
        before = samples[length - 1][column]
        description = (f"chain scan_in[{scan_in}] to scan_out[{scan_out}] ({clock}, {length} flops, "
                       f"{'inverting' if inverted else 'same polarity'})")
        if mismatches:
            step, expected, seen = mismatches[0]
            faults.append(f"{description}: {len(mismatches)} of {EXTRA_CYCLES} bits wrong, first bit {step} "
                          f"expected {expected} seen {seen} after edge {length + step}")
        else:
            lines.append(f"{description}: {EXTRA_CYCLES} bits out as shifted in (before them: {before})")
    lines.append(f"{len(chains)} chains, netlists {' '.join(args.netlist)}")
    return finish(f"scan_shift {args.level}", faults, lines)


main_guard("scan_shift", run)
