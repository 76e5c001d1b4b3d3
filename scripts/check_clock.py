#!/usr/bin/env python3
"""Clock insertion and skew check"""

# Judges the clock arrivals that final_check.tcl writes for every register and macro clock pin of the core clock at
# one corner (6_final_clock_arrivals.tsv): insertion is the latest arrival, skew the latest less the earliest, macro
# clock pins included (the specification, Clock targets). The limits come from the flow's settings
# (CLOCK_INSERTION_MAX_PS, CLOCK_SKEW_MAX_PS) or from the command line. A file that cannot be read whole fails.

import argparse
import re
import sys


def read_limits(path):
    limits = {}
    pattern = re.compile(r"^(?:ISSUE_VARIABLES:)?\s*(?:export\s+)?(CLOCK_INSERTION_MAX_PS|CLOCK_SKEW_MAX_PS)=\"?([^\"]*)\"?$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                limits[match.group(1)] = float(match.group(2))
    return limits


def read_arrivals(path, problems):
    header = None
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1:
                if not line.startswith("# clock "):
                    problems.append(f"{path}:1: no '# clock' header")
                header = line[2:]
                continue
            if line == "pin\tkind\tarrival_ps":
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in ("register", "macro"):
                problems.append(f"{path}:{number}: cannot parse: {line[:80]}")
                continue
            try:
                arrival = float(fields[2])
            except ValueError:
                problems.append(f"{path}:{number}: cannot parse: {line[:80]}")
                continue
            sinks.append((fields[0], fields[1], arrival))
    return header, sinks


def main():
    parser = argparse.ArgumentParser(description="Hold the clock arrivals to the insertion and skew limits.")
    parser.add_argument("arrivals", help="pin, kind and arrival in ps, tab-separated, as final_check.tcl writes")
    parser.add_argument("--vars", help="the flow's settings, for CLOCK_INSERTION_MAX_PS and CLOCK_SKEW_MAX_PS")
    parser.add_argument("--insertion-max", type=float, help="insertion limit in ps")
    parser.add_argument("--skew-max", type=float, help="skew limit in ps")
    parser.add_argument("--macros", type=int, help="the number of macro clock pins that must be listed")
    args = parser.parse_args()

    limits = read_limits(args.vars) if args.vars else {}
    insertion_max = args.insertion_max if args.insertion_max is not None else limits.get("CLOCK_INSERTION_MAX_PS")
    skew_max = args.skew_max if args.skew_max is not None else limits.get("CLOCK_SKEW_MAX_PS")
    if insertion_max is None or skew_max is None:
        print("check_clock: FAIL limits: no insertion or skew limit given")
        return 1

    problems = []
    try:
        header, sinks = read_arrivals(args.arrivals, problems)
    except OSError as error:
        print(f"check_clock: FAIL inputs: {error}")
        return 1
    registers = [sink for sink in sinks if sink[1] == "register"]
    macros = [sink for sink in sinks if sink[1] == "macro"]
    if not registers:
        problems.append(f"{args.arrivals}: no register clock pin")
    if args.macros is not None and len(macros) != args.macros:
        problems.append(f"{args.arrivals}: {len(macros)} macro clock pins, not {args.macros}")
    for problem in problems[:10]:
        print(f"check_clock: FAIL inputs: {problem}")
    if problems:
        print(f"check_clock: {len(problems)} input problems")
        return 1

    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    insertion = latest[2]
    skew = latest[2] - earliest[2]
    print(f"check_clock: {header}: {len(registers)} register and {len(macros)} macro clock pins")
    failed = 0
    for name, value, limit, detail in (
            ("insertion", insertion, insertion_max, f"latest {latest[0]}"),
            ("skew", skew, skew_max, f"earliest {earliest[0]} at {earliest[2]:.1f} ps, latest {latest[0]}")):
        ok = value <= limit
        failed += not ok
        print(f"check_clock: {'PASS' if ok else 'FAIL'} {name} {value:.1f} ps against {limit:g} ps ({detail})")
    if macros:
        times = [sink[2] for sink in macros]
        print(f"check_clock: macro clock pins from {min(times):.1f} to {max(times):.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
