import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="stage report of the placed design")
parser.add_argument("group", help="stage group, e.g. a_s1")
parser.add_argument("worst_ns", help="worst slack to write for it")
args = parser.parse_args()

with open(args.report) as handle:
    lines = handle.readlines()

# The slack column of the group's line takes the new value, aligned as before.
line = re.compile(r"^(%s\s+\d+\s+)(-?\d+\.\d+)" % re.escape(args.group))
changed = 0
for number, text in enumerate(lines):
    match = line.match(text)
    if match:
        value = "%.3f" % float(args.worst_ns)
        lines[number] = match.group(1) + value.rjust(len(match.group(2))) + text[match.end():]
        changed += 1
if changed != 1:
    sys.exit("slacken_stage: %d lines of group %s in %s" % (changed, args.group, args.report))

damaged = args.report + ".damaged"
with open(damaged, "w") as handle:
    handle.writelines(lines)
os.replace(damaged, args.report)
