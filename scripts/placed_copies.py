#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ["action", "cause", "original", "register", "loads_before", "distance_before_um", "slack_before_ns",
           "slack_moved_ns", "loads_after", "distance_after_um", "slack_after_ns"]


def clean(name):
    return name.split("$")[0].replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Register copies made from placed timing, from the placement's record.")
    parser.add_argument("record", help="3_place_copies_final.tsv of the placed layout")
    parser.add_argument("--cause", default="placed timing")
    args = parser.parse_args()
    try:
        with open(args.record, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit("placed copies: %s" % error)
    if not rows or list(rows[0].keys()) != COLUMNS:
        sys.exit("placed copies: %s does not have the columns %s" % (args.record, ", ".join(COLUMNS)))

    # Each copy made for timing pairs with the register that it was made
    # from, whose figures before the copy are the group's.
    kept = {row["original"]: row for row in rows if row["action"] == "kept" and row["cause"] == args.cause}
    added = [row for row in rows if row["action"] == "added" and row["cause"] == args.cause]
    if len(kept) != len(added):
        sys.exit("placed copies: %d copies but %d originals in %s" % (len(added), len(kept), args.record))
    # Slack before and after the copy on the global placement, and after
    # placement repair and legalization.
    print("%-30s %23s %11s %17s %9s" % ("original", "slack ns", "loads", "distance um", "copy um"))
    print("%-30s %23s %11s %17s %9s" % ("", "before  after  placed", "before after", "before  after", "after"))
    for copy in sorted(added, key=lambda row: clean(row["original"])):
        original = kept.get(copy["original"])
        if original is None:
            sys.exit("placed copies: no original for %s" % copy["register"])
        moved = min(float(original["slack_moved_ns"]), float(copy["slack_moved_ns"]))
        placed = min(float(original["slack_after_ns"]), float(copy["slack_after_ns"]))
        print("%-30s %7s %7.3f %7.3f %5s %2s+%-2s %8s %8s %9s" % (
            clean(copy["original"]), original["slack_before_ns"], moved, placed, original["loads_before"],
            original["loads_after"], copy["loads_after"], original["distance_before_um"],
            original["distance_after_um"], copy["distance_after_um"]))
    print("copies made from placed timing: %d" % len(added))


if __name__ == "__main__":
    main()
