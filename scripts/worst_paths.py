#!/usr/bin/env python3
import argparse
import os
import re
import sys

from timing_tables import read_table, session

STAGE = re.compile(r"(?:^|[./])([abc]_s[0-9]+)_")
MODULE = re.compile(r"^(u_\w+)")


def stage_of(pin):
    """Pipeline stage of an endpoint, else its unit, a port or a memory input."""
    instance, _, name = pin.rpartition("/")
    if not instance:
        return "port"
    match = STAGE.search(instance)
    if match:
        return match.group(1)
    if ".u_macro" in instance:
        return "memory input"
    match = MODULE.match(instance)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="folder of the routed timing sessions, one per mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for check, corner in (("setup", "slow"), ("hold", "fast")):
        print("Worst %d %s paths a mode at the %s corner, in ns." % (args.count, check, corner))
        print("%-8s %8s  %-14s %s" % ("mode", "slack", "stage", "path"))
        for mode in args.modes:
            folder = os.path.join(args.timing, "%s_%s" % (mode, corner))
            parasitics = session(folder, "worst paths")["parasitics"]
            rows = [row for row in read_table(os.path.join(folder, "worst.tsv"),
                                               ["check", "startpoint", "endpoint", "slack_ns"], "worst paths")
                    if row["check"] == check]
            if len(rows) < args.count:
                sys.exit("worst paths: %s has %d %s paths, not %d" % (folder, len(rows), check, args.count))
            rows.sort(key=lambda row: float(row["slack_ns"]))
            for row in rows[:args.count]:
                print("%-8s %8.3f  %-14s %s -> %s" % (mode, float(row["slack_ns"]), stage_of(row["endpoint"]),
                                                      row["startpoint"], row["endpoint"]))
            print("%-8s parasitics %s" % (mode, parasitics))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
