#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from check_stage_fill import LEAST_FILL
from timing_tables import read_table, session

CHECK = "routed stage fill"
# Stage registers carry their channel or unit and stage in their names
# (a_s3_sum, b_s5_proj, c_s1_diff, h_s1_first). The comparator's stages are
# listed for the record.
STAGE = re.compile(r"(?:^|[./])([abch]_s[0-9]+)_")
JUDGED = ("a_s1", "a_s2", "b_s1", "b_s2", "b_s3", "b_s4", "b_s5", "h_s1", "h_s2")
NOTED = ("c_s1", "c_s2")
TEST_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}
RECORD_COLUMNS = ["stage", "endpoints", "start", "end", "path_ns", "fill_percent", "slack_ns", "verdict"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed timing tables of the functional mode at the slow corner")
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ns")
    parser.add_argument("--record", help="CSV of the stage table, written whatever the verdict")
    args = parser.parse_args()

    print("parasitics from %s" % session(args.folder, CHECK)["parasitics"])
    ends = read_table(os.path.join(args.folder, "endpoints.tsv"),
                      ["endpoint", "startpoint", "slack_ns", "arrival_ns", "launch_ns", "setup_ns"], CHECK)

    # The worst path of a stage: from the launching clock pin to the data
    # pin, plus setup, over every data endpoint of the stage.
    groups = {}
    for end in ends:
        instance, _, pin = end["endpoint"].rpartition("/")
        match = STAGE.search(instance)
        if not match or pin in TEST_PINS:
            continue
        delay = float(end["arrival_ns"]) - float(end["launch_ns"]) + float(end["setup_ns"])
        group = groups.setdefault(match.group(1), dict(count=0, delay=-1.0, slack=float("inf")))
        group["count"] += 1
        group["slack"] = min(group["slack"], float(end["slack_ns"]))
        if delay > group["delay"]:
            group.update(delay=delay, start=end["startpoint"], end=end["endpoint"])

    faults, rows = [], []
    print("%-6s %9s %8s %6s %9s  %-16s %s" % ("stage", "endpoints", "path_ns", "fill", "slack_ns", "verdict", "path"))
    for stage in JUDGED + NOTED:
        if stage not in groups:
            if stage in JUDGED:
                faults.append("%s has no endpoint in the report" % stage)
            print("%-6s missing" % stage)
            rows.append(dict(stage=stage, endpoints=0, start="", end="", path_ns="", fill_percent="", slack_ns="",
                             verdict="missing"))
            continue
        group = groups[stage]
        fill = group["delay"] / args.period
        verdict = "ok"
        if fill < LEAST_FILL:
            verdict = "under %.0f%%" % (100 * LEAST_FILL)
        elif group["slack"] < 0:
            verdict = "over the period"
        if stage in NOTED:
            verdict = "note, " + verdict
        elif verdict != "ok":
            faults.append("%s %s" % (stage, verdict))
        print("%-6s %9d %8.3f %5.1f%% %9.3f  %-16s %s -> %s" % (stage, group["count"], group["delay"], 100 * fill,
              group["slack"], verdict, group["start"], group["end"]))
        rows.append(dict(stage=stage, endpoints=group["count"], start=group["start"], end=group["end"],
                         path_ns="%.3f" % group["delay"], fill_percent="%.1f" % (100 * fill),
                         slack_ns="%.3f" % group["slack"], verdict=verdict))
    others = sorted(set(groups) - set(JUDGED + NOTED))
    if others:
        faults.append("unknown stage groups %s" % " ".join(others))

    if args.record:
        os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
        with open(args.record, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=RECORD_COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
        print("stage record: %s" % args.record)

    for fault in faults:
        print("FAIL " + fault)
    print("routed stage fill (%.0f%% of %.3f ns is %.2f ns): %s" % (100 * LEAST_FILL, args.period,
          LEAST_FILL * args.period, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
