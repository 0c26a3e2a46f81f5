"""Reset-path check: every endpoint that an asynchronous reset port reaches, with the timer searching
through the flops' clear and preset arcs, must be a synchronizer of that reset, the one ordinary flop
behind it, or one of the output ports that the reset gates. Any other register input that the
assertion reaches could take a value from the pin at a clock edge without the synchronizer.

Each --allow PORT=PATTERN names endpoints the port may reach (shell patterns on the pin or port
name, where brackets stand for themselves), each --expect PORT=PATTERN an endpoint it must reach,
which holds that the search went through the clear arcs. A missing endpoint, an unparsed line, a run without its closing line or a port that
reaches nothing fails the check.
"""
import argparse
import fnmatch
import os
import shlex

from check_common import CheckError, finish, main_guard, need_file, run_logged

NAME = "reset-paths"


def pairs(items, what):
    result = []
    for item in items:
        port, separator, pattern = item.partition("=")
        if not separator or not port or not pattern:
            raise CheckError(f"{what} {item} is not PORT=PATTERN")
        result.append((port, pattern))
    return result


def matches(name, pattern):
    # a bus bit such as axi_bresp[1] names itself; brackets are no character class here
    return name == pattern or fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="the timer's command line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--allow", action="append", default=[])
    parser.add_argument("--expect", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for netlist in args.netlists:
        need_file(netlist, "netlist")
    for lib in args.libs:
        need_file(lib, "Liberty file")
    allowed = pairs(args.allow, "allowance")
    expected = pairs(args.expect, "expectation")
    for port, _ in allowed + expected:
        if port not in args.ports:
            raise CheckError(f"{port} is not among the reset ports {' '.join(args.ports)}")

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_paths.tcl")
    log = os.path.join(args.out, "timer.log")
    env = dict(os.environ, RESET_LIBS=" ".join(args.libs), RESET_NETLISTS=" ".join(args.netlists),
               RESET_TOP=args.top, RESET_PORTS=" ".join(args.ports))
    status = run_logged(shlex.split(args.sta) + [script], log, 600, env=env)
    if status != 0:
        raise CheckError(f"the timer stopped with status {status}: see {log}")

    counts = {}
    endpoints = {port: [] for port in args.ports}
    done = False
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or not words[0].startswith("reset-"):
                continue
            if words[0] == "reset-port" and len(words) == 3 and words[1] in endpoints and words[2].isdigit():
                counts[words[1]] = int(words[2])
            elif words[0] == "reset-endpoint" and len(words) == 4 and words[1] in endpoints:
                endpoints[words[1]].append((words[2], words[3]))
            elif words[0] == "reset-done" and len(words) == 1:
                done = True
            else:
                raise CheckError(f"{log}:{number}: unparsed line: {line.strip()}")
    if not done:
        raise CheckError(f"the timer's run has no closing line: see {log}")

    faults = []
    lines = []
    for port in args.ports:
        found = endpoints[port]
        if counts.get(port) != len(found):
            raise CheckError(f"{port}: {counts.get(port)} paths announced, {len(found)} endpoints read")
        if not found:
            faults.append(f"{port} reaches no endpoint, not even its synchronizer")
        outside = 0
        for kind, name in sorted(found, key=lambda item: item[1]):
            patterns = [pattern for allowed_port, pattern in allowed if allowed_port == port]
            if any(matches(name, pattern) for pattern in patterns):
                lines.append(f"{port} reaches {name} ({kind}), allowed")
                continue
            outside += 1
            if kind == "port":
                faults.append(f"{port} reaches output port {name}, which no allowance names")
            else:
                faults.append(f"{port} reaches {name} ({kind}), a register input outside its synchronizers "
                              "and their flops")
        for expected_port, pattern in expected:
            if expected_port == port and not any(matches(name, pattern) for _, name in found):
                faults.append(f"{port} does not reach {pattern}, which the search through clear arcs must find")
        lines.append(f"{port}: {len(found)} endpoints, {outside} outside the allowed ones")
    return finish(NAME, faults, lines)


if __name__ == "__main__":
    main_guard(NAME, run)
