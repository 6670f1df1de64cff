#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(design["clocks"]) != 1 or len(clocks) != 1:
        sys.exit("grade design: %s should hold the one clock clk" % args.source)
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.output) as output:
                written = output.read()
        except OSError as error:
            sys.exit("grade design: FAIL, %s" % error)
        if written != text:
            sys.exit("grade design: FAIL, %s differs from %s at %.3f ns; run make grade-design" %
                     (args.output, args.source, args.period))
        print("grade design: PASS, %s is %s at %.3f ns" % (args.output, args.source, args.period))
        return 0
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
