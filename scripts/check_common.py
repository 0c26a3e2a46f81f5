import os
import re
import subprocess
import sys

TARGETS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets.tcl")


class CheckError(Exception):
    pass


def read_targets(overrides=()):
    targets = {}
    with open(TARGETS_FILE) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set target\((\w+)\) (-?[0-9.]+)", text)
            if not match:
                raise CheckError(f"{TARGETS_FILE}:{number}: unparsed line: {text}")
            targets[match.group(1)] = float(match.group(2))
    for item in overrides:
        name, _, value = item.partition("=")
        if name not in targets:
            raise CheckError(f"no target named {name}")
        targets[name] = float(value)
        print(f"note: target {name} set to {value} for this run")
    return targets


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def run_logged(command, log_path, timeout, cwd=None, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=env, shell=isinstance(command, str))
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: see {log_path}")
    return result.returncode


def finish(name, faults, lines):
    for line in lines:
        print(f"{name}: {line}")
    for fault in faults:
        print(f"{name}: FAIL {fault}")
    print(f"{name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main_guard(name, function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"{name}: FAIL {error}")
        print(f"{name}: FAIL")
        sys.exit(1)
