import argparse
import os
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("pin", help="pin of the abstract, e.g. trip")
parser.add_argument("east_um", type=Decimal)
parser.add_argument("north_um", type=Decimal)
args = parser.parse_args()

with open(args.lef) as handle:
    text = handle.read()

# Every rectangle of the pin's ports moves; the rest of the LEF stays as it is.
block = re.compile(r"^\s*PIN %s\n.*?^\s*END %s\n" % (re.escape(args.pin), re.escape(args.pin)), re.M | re.S)
pins = list(block.finditer(text))
if len(pins) != 1:
    sys.exit("move_pin: %d pins named %s in %s" % (len(pins), args.pin, args.lef))
rect = re.compile(r"(RECT\s+(?:MASK \d+\s+)?)(\S+) (\S+) (\S+) (\S+)(\s*;)")


def moved(match):
    x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
    corners = (x0 + args.east_um, y0 + args.north_um, x1 + args.east_um, y1 + args.north_um)
    return match.group(1) + " ".join(str(value) for value in corners) + match.group(6)


pin_text, count = rect.subn(moved, pins[0].group(0))
if not count:
    sys.exit("move_pin: pin %s has no RECT in %s" % (args.pin, args.lef))
text = text[:pins[0].start()] + pin_text + text[pins[0].end():]

damaged = args.lef + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text)
os.replace(damaged, args.lef)
print("moved %s by %s um east and %s um north, %d RECT" % (args.pin, args.east_um, args.north_um, count))
