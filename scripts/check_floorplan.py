#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def read_expected(path):
    cases = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) != 3:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        cases.setdefault((words[0], words[1]), set()).add(words[2].strip())
    return cases


def make(arguments, build_root, level, log, environment=None):
    # the sub-makes take no job server or options of the make that runs this script
    env = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS")}
    env.update(environment or {})
    command = ["make", "-s", "--no-print-directory", f"BUILD_ROOT={build_root}", f"LEVEL={level}", "THREADS=1"] + arguments
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env).returncode


# the failed items of one check run, ERROR where it stopped, and a note where it printed no verdict
def outcome(text):
    failed = set(re.findall(r"^FAIL  ([^:]+):", text, flags=re.M))
    if re.search(r"^ERROR  ", text, flags=re.M):
        failed.add("ERROR")
    elif not re.search(r"^floorplan of \S+: \d+ items passed, \d+ failed$", text, flags=re.M):
        failed.add("no verdict")
    return failed


# the clock and the flops listed for each chain of a chain file
def chain_figures(path):
    clocks, lengths = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "chain":
            clocks[words[1]] = words[4]
            lengths[words[1]] = 0
        elif len(words) == 4 and words[0] in lengths:
            lengths[words[0]] += 1
    return clocks, lengths


# the scan summaries must show the chains of the file the check was given, never the settings' plan;
# lengths are compared only where the check found the file to match the traced chains
def summary_faults(text, chains, failed):
    if failed & {"ERROR", "no verdict"}:
        return set()
    clocks, lengths = chain_figures(chains)
    by_clock = {}
    for clock in clocks.values():
        by_clock[clock] = by_clock.get(clock, 0) + 1
    faults = set()
    count = re.search(r"^(?:PASS|FAIL)  scan chain count: (\d+) chains traced \(([^)]*)\) of (\d+) to (\d+) flops, limit ",
                      text, flags=re.M)
    longest = re.search(r"^(?:PASS|FAIL)  scan chain length: longest (\d+) flops, limit ", text, flags=re.M)
    if not count or not longest:
        return {"no scan chain summary"}
    shown = {}
    for part in count.group(2).split(", "):
        figure = re.fullmatch(r"(\d+) on (\S+)", part)
        if not figure:
            return {f"scan chain summary '{count.group(2)}' unread"}
        shown[figure.group(2)] = int(figure.group(1))
    if int(count.group(1)) != len(clocks) or shown != by_clock:
        listed = ", ".join(f"{number} on {clock}" for clock, number in by_clock.items())
        faults.add(f"summary of {count.group(1)} chains ({count.group(2)}) for a file of {len(clocks)} ({listed})")
    if "scan chain file" not in failed and lengths:
        figures = (int(count.group(3)), int(count.group(4)), int(longest.group(1)))
        if figures != (min(lengths.values()), max(lengths.values()), max(lengths.values())):
            faults.add(f"summary of chains from {figures[0]} to {figures[1]} flops, longest {figures[2]}, for a file of"
                       f" {min(lengths.values())} to {max(lengths.values())}")
    return faults


def run_case(case, levels, arguments):
    level, name = case
    database, chains = levels[level]
    folder = Path(arguments.out) / level / name
    folder.mkdir(parents=True, exist_ok=True)
    settings = ""
    if name == "settings":
        settings = str(Path(arguments.cases) / "settings.tcl")
    else:
        bad_database, bad_chains = folder / "bad.odb", folder / "scan_chains.txt"
        status = make(["query", f"QUERY={Path(arguments.cases) / 'breaks.tcl'}"], arguments.build_root, level,
                      folder / "break.log", {"BREAK_CASE": name, "BREAK_FROM_DB": database, "BREAK_FROM_CHAINS": chains,
                                             "BREAK_TO_DB": str(bad_database), "BREAK_TO_CHAINS": str(bad_chains)})
        if status:
            return {"break failed, see " + str(folder / "break.log")}
        database, chains = str(bad_database), str(bad_chains)
    status = make(["check-floorplan", f"FLOORPLAN_DB={database}", f"FLOORPLAN_CHAINS={chains}",
                   f"FLOORPLAN_SETTINGS={settings}"], arguments.build_root, level, folder / "check.txt")
    text = (folder / "check.txt").read_text()
    failed = outcome(text)
    if bool(status) != bool(failed):
        failed.add(f"exit status {status}")
    return failed | summary_faults(text, chains, failed)


def main():
    parser = argparse.ArgumentParser(description="the floorplan check on broken databases of a placed build")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "DATABASE", "CHAINS"))
    parser.add_argument("--build-root", required=True)
    parser.add_argument("--cases", required=True, help="folder of the breaks and the expected failures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    levels = {level: (database, chains) for level, database, chains in arguments.level}
    for database, chains in levels.values():
        for path in (database, chains):
            if not Path(path).is_file():
                print(f"ERROR  no {path}")
                return 2
    expected = read_expected(Path(arguments.cases) / "expected_failures.txt")
    unknown = sorted({level for level, name in expected} - set(levels))
    if unknown:
        print(f"ERROR  no database of {', '.join(unknown)}")
        return 2

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = dict(zip(expected, pool.map(lambda case: run_case(case, levels, arguments), expected)))
    misses = 0
    for (level, name), wanted in expected.items():
        found = results[(level, name)]
        verdict = "as expected" if found == wanted else f"wanted {', '.join(sorted(wanted))}"
        misses += found != wanted
        print(f"{level:15} {name:20} fails {', '.join(sorted(found)) or 'nothing'}, {verdict}")
    print(f"floorplan self-test: {len(expected) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
