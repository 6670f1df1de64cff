import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--width", type=float, default=6.0)
parser.add_argument("--space", type=float, default=3.0)
parser.add_argument("--run", type=float, default=60.0)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("add_topmetal2_pair: %s has %d top cells" % (args.gds, len(tops)))
top = tops[0]

# TWO LINES AT THE DIE CENTRE
box = top.dbbox()
x = box.center().x - args.run / 2
y = box.center().y - args.width - args.space / 2
layer = layout.layer(*TOPMETAL2)
top.shapes(layer).insert(db.DBox(x, y, x + args.run, y + args.width))
y += args.width + args.space
top.shapes(layer).insert(db.DBox(x, y, x + args.run, y + args.width))

damaged = args.gds + ".damaged.gds"
layout.write(damaged)
os.replace(damaged, args.gds)
