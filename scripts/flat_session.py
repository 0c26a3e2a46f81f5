import os
import shlex
import shutil
import time

from check_common import CheckError, need_file, run_logged

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def add_arguments(parser):
    parser.add_argument("--sta", required=True, help="timer command line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-spef", default="none", help="path with {corner}, or none")
    parser.add_argument("--partition-spef", default="none", help="path with {corner}, or none")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="path with {mode}")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--target", action="append", default=[])


# the netlists and parasitics are copied once, so that every session of a check reads one
# state of the databases even while the flow writes them again
def snapshot(args, corners):
    folder = os.path.join(args.out, "inputs")
    os.makedirs(folder, exist_ok=True)
    lines = []
    copies = {}
    sources = [args.top_netlist, args.partition_netlist]
    for corner in corners:
        for pattern in (args.top_spef, args.partition_spef):
            if pattern != "none":
                sources.append(pattern.format(corner=corner))
    for source in sources:
        if source in copies:
            continue
        need_file(source, "input")
        copy = os.path.join(folder, source.replace("/", "_"))
        shutil.copyfile(source, copy)
        copies[source] = copy
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(source)))
        lines.append(f"input {source} written {stamp}, {os.path.getsize(source)} bytes")
    args.top_netlist = copies[args.top_netlist]
    args.partition_netlist = copies[args.partition_netlist]
    for name in ("top_spef", "partition_spef"):
        pattern = getattr(args, name)
        if pattern != "none":
            for corner in corners:
                if copies[pattern.format(corner=corner)] != os.path.join(folder, pattern.format(corner=corner).replace("/", "_")):
                    raise CheckError(f"no copy of {pattern.format(corner=corner)}")
            setattr(args, name, os.path.join(folder, pattern.replace("/", "_")))
    return lines


def run_session(args, script, mode, corner):
    out = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    libs = args.slow_libs if corner == "slow" else args.fast_libs
    top_spef = args.top_spef.format(corner=corner)
    partition_spef = args.partition_spef.format(corner=corner)
    if (top_spef == "none") != (partition_spef == "none"):
        raise CheckError("parasitics are given for one level only")
    inputs = [args.top_netlist, args.partition_netlist, args.sdc.format(mode=mode)] + libs + args.lefs
    if top_spef != "none":
        inputs += [top_spef, partition_spef]
    for path in inputs:
        need_file(path, "input")
    env = dict(os.environ,
               FLAT_OUT=out, FLAT_MODE=mode, FLAT_TOP=args.top, FLAT_INSTANCES=" ".join(args.instances),
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_PARTITION_NETLIST=args.partition_netlist,
               FLAT_TOP_SPEF=top_spef, FLAT_PARTITION_SPEF=partition_spef, FLAT_LIBS=" ".join(libs),
               FLAT_LEFS=" ".join(args.lefs), FLAT_SDC=args.sdc.format(mode=mode), FLAT_CLOCKS=args.clocks)
    result_file = os.path.join(out, "summary.txt" if script == "flat_timing.tcl" else "arrivals.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    log = os.path.join(out, "session.log")
    start = time.time()
    status = run_logged(shlex.split(args.sta) + [os.path.join(SCRIPTS, script)], log, args.timeout, env=env)
    seconds = time.time() - start
    if status != 0:
        raise CheckError(f"{mode} {corner}: the timer stopped with status {status}, see {log}")
    need_file(result_file, "timer output")
    return out, result_file, seconds


def read_pairs(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                entries.append(fields)
    if not entries or entries[-1] != ["complete", "1"]:
        raise CheckError(f"{path} is cut short, see the session log beside it")
    return entries
