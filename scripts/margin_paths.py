#!/usr/bin/env python3
# Stage margin by path class: splits the stage margin table's worst endpoints at sign-off by where their worst path
# starts (a register, or an input port by name), and gives each class's share within the window at each stage, with
# the mean clock skew of its paths at sign-off (capture less launch arrival; a port path launches at the register that
# its budget counts from), which is zero before the tree, and the correlation between a stage's miss and that skew.

import argparse
import csv
import os
import statistics
import sys

from stage_margin import STAGES, SIGNOFF, fail, read_margins, read_slack

HEADER = ["endpoint", "startpoint", "launch_ps", "capture_ps"]
REGISTERS = "registers"


def read_paths(path):
    """The worst paths at sign-off: endpoint, start point, launch arrival and capture arrival."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    paths = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != HEADER:
            fail(f"{path} has no {' '.join(HEADER)} header")
        for number, row in enumerate(rows, 2):
            try:
                endpoint, start, launch, capture = row
                launch = float(launch)
                capture = float(capture)
            except ValueError:
                fail(f"{path}:{number} is not an endpoint, a start point and two arrivals")
            paths[endpoint] = (start, launch, capture)
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def correlation(xs, ys):
    if len(xs) < 3 or statistics.pstdev(xs) == 0 or statistics.pstdev(ys) == 0:
        return None
    mx, my = statistics.mean(xs), statistics.mean(ys)
    cov = sum((x - mx) * (y - my) for x, y in zip(xs, ys)) / len(xs)
    return cov / (statistics.pstdev(xs) * statistics.pstdev(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", required=True, help="the committed stage margins")
    parser.add_argument("--reports", required=True, help="the run's report folder with the endpoint slack tables")
    parser.add_argument("--paths", required=True, help="the worst paths at sign-off (flow/lib/margin_paths.tcl)")
    parser.add_argument("--run", required=True, help="the run's name, for the table")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints at sign-off")
    parser.add_argument("--window", type=float, default=40.0, help="largest error of a prediction, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    margins = read_margins(args.margins)
    paths = read_paths(args.paths)
    signoff = read_slack(os.path.join(args.reports, f"{SIGNOFF}_endpoint_slack.tsv"))
    if len(signoff) < args.count:
        fail(f"{args.run}: sign-off holds {len(signoff)} endpoints, fewer than {args.count}")
    worst = sorted(signoff.items(), key=lambda item: item[1])[:args.count]
    missing = [endpoint for endpoint, _ in worst if endpoint not in paths]
    if missing:
        fail(f"{args.paths} lacks {len(missing)} of the worst {args.count} endpoints, such as {missing[0]}")

    # Class of each endpoint: register paths together, port paths by port
    classes = {}
    for endpoint, _ in worst:
        start = paths[endpoint][0]
        classes.setdefault(REGISTERS if "/" in start else start, []).append(endpoint)
    order = [REGISTERS] + sorted((name for name in classes if name != REGISTERS),
                                 key=lambda name: (-len(classes[name]), name))
    order = [name for name in order if name in classes]

    rows = []
    for stage, stem in STAGES:
        slacks = read_slack(os.path.join(args.reports, f"{stem}_endpoint_slack.tsv"))
        absent = [endpoint for endpoint, _ in worst if endpoint not in slacks]
        if absent:
            fail(f"{stem} lacks {len(absent)} of the worst {args.count} endpoints, such as {absent[0]}")
        for name in order:
            members = classes[name]
            misses = [slacks[endpoint] - signoff[endpoint] - margins[stage] for endpoint in members]
            within = sum(abs(miss) <= args.window for miss in misses)
            skews = [paths[endpoint][2] - paths[endpoint][1] for endpoint in members]
            value = correlation(skews, misses)
            skew_corr = "" if value is None else f"{value:.2f}"
            rows.append({"run": args.run, "stage": stage, "start": name, "endpoints": len(members),
                         "within": within, "share_pct": f"{100.0 * within / len(members):.1f}",
                         "median_miss_ps": f"{statistics.median(misses):.1f}",
                         "worst_miss_ps": f"{max(misses, key=abs):.1f}",
                         "mean_skew_ps": f"{statistics.mean(skews):.1f}", "skew_correlation": skew_corr})
            print(f"margin paths: {args.run} {stage}, {name}: {within} of {len(members)} within {args.window:g} ps "
                  f"({100.0 * within / len(members):.1f}%), median miss {statistics.median(misses):+.1f} ps, "
                  f"mean skew {statistics.mean(skews):+.1f} ps"
                  + (f", correlation with it {skew_corr}" if skew_corr else ""))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/margin_paths.py from the endpoint slack reports and the worst paths at "
                     f"sign-off of {args.run}; setup at SS in ps. A miss is stage slack less sign-off slack less the "
                     f"stage's margin; the worst {args.count} endpoints at sign-off are split by their worst path's "
                     f"start, a register or an input port\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"margin paths: wrote {len(rows)} rows to {args.out}")


if __name__ == "__main__":
    main()
