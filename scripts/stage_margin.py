#!/usr/bin/env python3
# Stage margin table

import argparse
import csv
import os
import statistics
import sys

STAGES = [("place", "3_place"), ("cts", "4_cts"), ("grt", "5_1_grt")]
SIGNOFF = "6_final"


def fail(message):
    print(f"stage margin: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_slack(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["endpoint", "slack_ps"]:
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


def read_margins(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    margins = {}
    with open(path) as handle:
        rows = csv.reader(line for line in handle if not line.startswith("#"))
        if next(rows, None) != ["stage", "margin_ps"]:
            fail(f"{path} has no stage and margin header")
        for row in rows:
            try:
                stage, margin = row
                margins[stage] = float(margin)
            except ValueError:
                fail(f"{path} has a line that is not a stage and a margin: {','.join(row)}")
    names = [name for name, _ in STAGES]
    if sorted(margins) != sorted(names):
        fail(f"{path} must give exactly the stages {', '.join(names)}")
    return margins


def measure(run, reports, margins, count, window):
    signoff = read_slack(os.path.join(reports, f"{SIGNOFF}_endpoint_slack.tsv"))
    if len(signoff) < count:
        fail(f"{run}: sign-off holds {len(signoff)} endpoints, fewer than {count}")
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    print(f"stage margin: {run}, {len(signoff)} endpoints at sign-off, worst {count} from "
          f"{worst[0][1]:.1f} to {worst[-1][1]:.1f} ps")

    rows = []
    for stage, stem in STAGES:
        path = os.path.join(reports, f"{stem}_endpoint_slack.tsv")
        slacks = read_slack(path)
        missing = [endpoint for endpoint, _ in worst if endpoint not in slacks]
        if missing:
            fail(f"{path} lacks {len(missing)} of the worst {count} endpoints at sign-off, such as {missing[0]}")

        # Predict sign-off as stage slack less the margin
        excess = [slacks[endpoint] - slack for endpoint, slack in worst]
        misses = [(value - margins[stage], endpoint) for value, (endpoint, _) in zip(excess, worst)]
        within = sum(abs(miss) <= window for miss, _ in misses)
        miss, miss_endpoint = max(misses, key=lambda item: abs(item[0]))
        rows.append({"run": run, "stage": stage, "margin_ps": f"{margins[stage]:g}", "endpoints": count,
                     "median_excess_ps": f"{statistics.median(excess):.1f}", "within": within,
                     "share_pct": f"{100.0 * within / count:.1f}", "worst_miss_ps": f"{miss:.1f}",
                     "worst_endpoint": miss_endpoint})
        print(f"stage margin: {run} {stage}, margin {margins[stage]:g} ps, {within} of {count} within "
              f"{window:g} ps ({100.0 * within / count:.1f}%), worst miss {miss:+.1f} ps at {miss_endpoint}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", required=True, help="the committed stage margins")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "REPORTS"),
                        help="a run and its report folder; give it again for more runs")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints at sign-off")
    parser.add_argument("--window", type=float, default=40.0, help="largest error of a prediction, ps")
    parser.add_argument("--share", type=float, default=90.0, help="least share of endpoints within it, %%")
    parser.add_argument("--note", default="", help="where the tables came from, for the table's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Measure every run before writing, so that an input fault leaves no table
    margins = read_margins(args.margins)
    rows = []
    for run, reports in args.run:
        rows.extend(measure(run, reports, margins, args.count, args.window))

    # Write the table
    names = ", ".join(run for run, _ in args.run)
    note = f" ({args.note})" if args.note else ""
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/stage_margin.py from the endpoint slack reports of {names}{note}; "
                     f"setup slack at SS in ps. Excess is stage slack less sign-off slack, a miss is excess less "
                     f"the margin, within counts misses of at most {args.window:g} ps among the worst {args.count} "
                     f"endpoints at sign-off\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"stage margin: wrote {len(rows)} rows to {args.out}")

    # Hold every stage of every run to the target
    short = [row for row in rows if row["within"] * 100.0 < args.share * args.count]
    for row in short:
        print(f"stage margin: FAIL {row['run']} {row['stage']}: {row['share_pct']}% within {args.window:g} ps, "
              f"under {args.share:g}%", file=sys.stderr)
    if short:
        sys.exit(1)
    print(f"stage margin: every stage predicts sign-off within {args.window:g} ps for at least {args.share:g}% "
          f"of the worst {args.count} endpoints")


if __name__ == "__main__":
    main()
