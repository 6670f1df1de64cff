import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance", help="macro instance, e.g. u_prod0.u_macro")
parser.add_argument("east_um", type=float)
parser.add_argument("north_um", type=float)
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

place = re.compile(r"(^\s*- %s \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))" % re.escape(args.instance), re.M)
matches = place.findall(text)
if len(matches) != 1:
    sys.exit("move_macro: %d placements of %s in %s" % (len(matches), args.instance, args.def_file))


def moved(match):
    x = int(match.group(2)) + round(args.east_um * units)
    y = int(match.group(3)) + round(args.north_um * units)
    return "%s%d %d%s" % (match.group(1), x, y, match.group(4))


damaged = args.def_file + ".damaged"
with open(damaged, "w") as handle:
    handle.write(place.sub(moved, text))
os.replace(damaged, args.def_file)
