import argparse
import os
import re
import time

from check_common import CheckError, finish, main_guard, need_file, run_logged


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-text", required=True)
    parser.add_argument("--fail-text", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--file-list", help="written from --files before the run")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise CheckError("no command given")

    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    if args.file_list:
        for path in args.files:
            need_file(path, "source")
        with open(args.file_list, "w") as handle:
            handle.write("\n".join(args.files) + "\n")

    start = time.time()
    status = run_logged(command, args.log, args.timeout)
    seconds = time.time() - start
    verdict = None
    with open(args.log, errors="replace") as handle:
        for line in handle:
            if args.pass_text in line:
                verdict = "pass"
            elif args.fail_text in line:
                verdict = "fail"
    faults = []
    if status != 0:
        ended = f" after '{args.pass_text}'" if verdict == "pass" else ""
        faults.append(f"exit status {status}{ended}, see {args.log}")
    if verdict is None:
        faults.append(f"the run printed neither '{args.pass_text}' nor '{args.fail_text}', see {args.log}")
    elif verdict == "fail":
        faults.append(f"the run ended with '{args.fail_text}', see {args.log}")
    if faults:
        with open(args.log, errors="replace") as handle:
            log_lines = handle.readlines()
        errors = []
        for index, line in enumerate(log_lines):
            if re.match(r"\s*(ERROR|FATAL|%Error)", line):
                after = log_lines[index + 1].strip() if index + 1 < len(log_lines) else ""
                errors.append(line.strip() + (f" ({after})" if after.startswith("Time:") else ""))
        # one example of each kind of error, numbers aside
        kinds = {}
        for line in errors:
            kinds.setdefault(re.sub(r"\d+", "N", line), []).append(line)
        for examples in list(kinds.values())[:12]:
            print(f"{args.name}: {len(examples)} x {examples[0][:300]}")
        if len(kinds) > 12:
            print(f"{args.name}: {len(kinds) - 12} more kinds of error in {args.log}")
    lines = [f"{' '.join(command)[:400]}", f"{seconds:.0f} s, log {args.log}"]
    return finish(args.name, faults, lines)


if __name__ == "__main__":
    main_guard(os.environ.get("CHECK_NAME", "simulation"), run)
