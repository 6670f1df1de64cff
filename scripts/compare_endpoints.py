#!/usr/bin/env python3
"""Compare the worst path to each endpoint between two timing tables.

The tables are the endpoints.tsv files of scripts/routed_timing.tcl. Every
endpoint whose slack moved by more than the threshold is listed, with the
start point after the change, and the endpoints of one table only are named.
"""

import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.001, help="ns")
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    if not before or not after:
        sys.exit("a table is empty")
    moved = []
    for endpoint in before.keys() & after.keys():
        change = float(after[endpoint]["slack_ns"]) - float(before[endpoint]["slack_ns"])
        if abs(change) > args.threshold:
            moved.append((change, endpoint))
    print("%-48s %9s %9s %8s  %s" % ("endpoint", "before", "after", "change", "start point after"))
    for change, endpoint in sorted(moved):
        print("%-48s %9.3f %9.3f %+8.3f  %s" % (endpoint, float(before[endpoint]["slack_ns"]),
                                               float(after[endpoint]["slack_ns"]), change,
                                               after[endpoint]["startpoint"]))
    for name, only in (("before", before.keys() - after.keys()), ("after", after.keys() - before.keys())):
        for endpoint in sorted(only):
            print("only %s: %s %s" % (name, endpoint, (before if name == "before" else after)[endpoint]["slack_ns"]))
    worst_before = min(float(row["slack_ns"]) for row in before.values())
    worst_after = min(float(row["slack_ns"]) for row in after.values())
    print("endpoints: %d before, %d after; %d moved by more than %.3f ns; worst %.3f ns before, %.3f ns after"
          % (len(before), len(after), len(moved), args.threshold, worst_before, worst_after))
    return 0


if __name__ == "__main__":
    sys.exit(main())
