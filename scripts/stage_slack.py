#!/usr/bin/env python3
# Stage slack table

import argparse
import csv
import os
import sys

STAGES = [("place", "3_place"), ("cts", "4_cts"), ("grt", "5_1_grt"), ("final", "6_final")]


def fail(message):
    print(f"stage slack: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_stage(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["endpoint", "slack_ps"]:
            fail(f"{path} has no endpoint and slack header")
        for number, row in enumerate(rows, 2):
            try:
                endpoint, slack = row
                slacks[endpoint] = float(slack)
            except ValueError:
                fail(f"{path}:{number} is not an endpoint and a slack")
    if not slacks:
        fail(f"{path} holds no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--run", required=True, help="the run that made the reports")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read every endpoint of each stage
    stages = {}
    for name, stem in STAGES:
        stages[name] = read_stage(os.path.join(args.reports, f"{stem}_endpoint_slack.tsv"))
        print(f"stage slack: {name}, {len(stages[name])} endpoints, worst {min(stages[name].values()):.1f} ps")

    # Take the worst endpoints at sign-off, which every stage must hold
    if len(stages["final"]) < args.count:
        fail(f"sign-off holds {len(stages['final'])} endpoints, fewer than {args.count}")
    final = sorted(stages["final"].items(), key=lambda item: item[1])[:args.count]
    for name, _ in STAGES:
        missing = [endpoint for endpoint, _ in final if endpoint not in stages[name]]
        if missing:
            fail(f"{name} lacks {len(missing)} of the worst {args.count} endpoints at sign-off, "
                 f"such as {missing[0]}")

    # Write their slack at every stage
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/stage_slack.py from the endpoint slack reports of {args.run}; "
                     "setup slack at SS in ps\n")
        writer = csv.writer(handle)
        writer.writerow(["endpoint"] + [name for name, _ in STAGES])
        for endpoint, _ in final:
            writer.writerow([endpoint] + [f"{stages[name][endpoint]:.1f}" for name, _ in STAGES])
    print(f"stage slack: wrote {len(final)} endpoints to {args.out}")


if __name__ == "__main__":
    main()
