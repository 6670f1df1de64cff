import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("east_um", type=float, help="added to the die's width at its east edge")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

die = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
if len(die.findall(text)) != 1:
    sys.exit("stretch_die: %s has no single DIEAREA with two corners" % args.def_file)


def stretched(match):
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return "DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x1 + round(args.east_um * units), y1)


damaged = args.def_file + ".damaged"
with open(damaged, "w") as handle:
    handle.write(die.sub(stretched, text))
os.replace(damaged, args.def_file)
