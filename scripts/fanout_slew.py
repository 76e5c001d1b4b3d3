#!/usr/bin/env python3
"""Fan-out table: how far the placement estimate of a net's load slew falls short of the slew after extraction.

Reads the per-net tables that flow/lib/fanout_slew.tcl writes for the placed block (3_place_fanout_slew.tsv) and for
the finished block (6_final_fanout_slew.tsv), keeps the nets that both hold with the same number of loads, and gives,
for each band of fan-out, the median and 90th percentile of the worst load slew's rise from placement to the final
extraction, in ps. It fails on a missing or unreadable table and when no net is common to both.
"""
import argparse
import csv
import statistics
import sys

BANDS = [(17, 31), (32, 47), (48, 63), (64, 10**9)]


def fail(message):
    print(f"fanout slew: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    nets = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "loads", "driver_slew_ps", "worst_load_slew_ps"]:
            fail(f"{path}:1 is not the table's header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                nets[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"{path}:{number} is not a net, loads and two slews")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--run", required=True, help="the run that the tables come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    placed = read_table(args.placed)
    final = read_table(args.final)
    rows = []
    common = 0
    for low, high in BANDS:
        rises = []
        ratios = []
        for name, (loads, _, slew) in placed.items():
            if low <= loads <= high and name in final and final[name][0] == loads:
                rises.append(final[name][2] - slew)
                ratios.append(final[name][2] / slew if slew > 0 else 0.0)
        common += len(rises)
        band = f"{low}-{high}" if high < 10**9 else f"{low}+"
        if rises:
            rows.append([args.run, band, len(rises), f"{statistics.median(rises):.1f}",
                         f"{percentile(rises, 0.9):.1f}", f"{statistics.median(ratios):.2f}"])
        else:
            rows.append([args.run, band, 0, "", "", ""])
    if common == 0:
        fail("no net of more than 16 loads is in both tables with the same loads")
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Written by scripts/fanout_slew.py from the per-net load slew tables of {args.run} (3_place and "
                     "6_final, written by flow/lib/fanout_slew.tcl at SS); a rise is the worst load slew after "
                     "extraction less the placement estimate, for nets with the same loads in both\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["run", "loads", "nets", "median_rise_ps", "p90_rise_ps", "median_ratio"])
        writer.writerows(rows)
    for row in rows:
        print(f"fanout slew: {row[1]:>6} loads, {row[2]:4} nets, load slew rise median {row[3]} ps, "
              f"90th percentile {row[4]} ps, median ratio {row[5]}")
    print(f"fanout slew: {common} nets compared, written to {args.out}")


if __name__ == "__main__":
    main()
