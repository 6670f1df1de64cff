#!/usr/bin/env python3
import argparse
import re
import sys

UNCERTAINTY_NS = 0.22
LEAST_FILL = 0.55
PLACED_MARGIN = 0.05
STAGE = re.compile(r"[abch]_s\d+$")
LINE = re.compile(r"(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+) -> (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the placed stage report (3_place_stages.rpt)")
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ns")
    parser.add_argument("--timed-at", type=float, required=True, help="the clk period that the report was timed at")
    args = parser.parse_args()

    # A path keeps its delay at another period, so its slack moves by the
    # difference of the periods. Paths on axi_clk gain twice that, so the
    # shift is a lower bound for them.
    shift = args.period - args.timed_at
    least_slack = -PLACED_MARGIN * args.period
    faults, stages, worst_group = [], 0, None
    with open(args.report) as report:
        header = report.readline().split()
        if header[:4] != ["group", "endpoints", "worst_ns", "tns_ns"]:
            sys.exit("stage fill: %s is not a stage report" % args.report)
        for line in report:
            match = LINE.match(line.strip())
            if not match:
                sys.exit("stage fill: unread line: %s" % line.strip())
            group, _, worst, _, start, end = match.groups()
            worst = float(worst) + shift
            if worst_group is None or worst < worst_group[1]:
                worst_group = (group, worst)
            if not STAGE.match(group):
                continue
            stages += 1

            # The share of the period that the worst path takes, setup included.
            fill = (args.period - UNCERTAINTY_NS - worst) / args.period
            verdict = "ok"
            if fill < LEAST_FILL:
                verdict = "under %.0f%%" % (100 * LEAST_FILL)
            elif worst < 0:
                verdict = "over the period"
            if verdict != "ok":
                faults.append(group)
            print("%-6s %5.1f%% %8.3f ns  %-16s %s -> %s" % (group, 100 * fill, worst, verdict, start, end))
    if not stages:
        sys.exit("stage fill: the report has no stage groups")

    print("placed worst slack %.3f ns (%s), least allowed %.3f ns" % (worst_group[1], worst_group[0], least_slack))
    if worst_group[1] < least_slack:
        faults.append("placed-slack")
    print("stage fill at %.3f ns: %s" % (args.period, "FAIL " + " ".join(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
