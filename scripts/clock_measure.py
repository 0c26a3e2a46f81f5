import argparse

from check_common import finish, main_guard
from flat_session import add_arguments, read_pairs, run_session, snapshot


def run():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    inputs = snapshot(args, args.corners)
    lines = list(inputs)
    for corner in args.corners:
        out, path, seconds = run_session(args, "clock_arrival.tcl", "func", corner)
        entries = read_pairs(path)
        with open(f"{args.out}/{corner}.txt", "w") as record:
            for line in inputs:
                record.write(line + "\n")
            with open(path) as measured:
                record.write(measured.read())
        sinks = sum(1 for fields in entries if fields[0] == "sink")
        pairs = sum(1 for fields in entries if fields[0] == "pair")
        lines.append(f"{corner}: {sinks} flops, {pairs} crossing flop pairs in {seconds:.0f} s, {args.out}/{corner}.txt")
    return finish("clock_arrival", [], lines)


main_guard("clock_arrival", run)
