import argparse
import os
import re
import sys

STACK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"),
                    help="place of the stack in um; by default the stack nearest the middle of the die")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
if not match:
    sys.exit("remove_rail_stack: no SPECIALNETS section in %s" % args.def_file)
lines = match.group(1).splitlines(keepends=True)

# Via lines by place: the layer written before the place is the via's lowest.
via_line = re.compile(r"^\s+(NEW|\+ ROUTED) (\S+) \d+ (?:\+ SHAPE \S+ )?\( (\d+) (\d+) \) (\S+)( ;)?\n$")
net = None
places = {}
for index, line in enumerate(lines):
    if line.lstrip().startswith("- "):
        net = line.split()[1]
    found = via_line.match(line)
    if found and found.group(2) in STACK_LAYERS:
        place = (net, int(found.group(3)), int(found.group(4)))
        places.setdefault(place, {})[found.group(2)] = index
stacks = {place: layers for place, layers in places.items() if "Metal1" in layers}
if not stacks:
    sys.exit("remove_rail_stack: no via from Metal1 in %s" % args.def_file)

if args.at:
    target = (round(args.at[0] * units), round(args.at[1] * units))
    chosen = [place for place in stacks if place[1:] == target]
    if not chosen:
        sys.exit("remove_rail_stack: no stack at (%.3f, %.3f)" % tuple(args.at))
    place = chosen[0]
else:
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    place = min(stacks, key=lambda p: ((p[1] - middle[0]) ** 2 + (p[2] - middle[1]) ** 2, p))

# A removed first wire hands its "+ ROUTED" to the next, a removed last wire
# its ";" to the one before.
removed = set(stacks[place].values())
kept = []
carry_routed = False
for index, line in enumerate(lines):
    if index in removed:
        carry_routed = carry_routed or "+ ROUTED" in line
        if line.rstrip().endswith(";"):
            kept[-1] = kept[-1].rstrip("\n") + " ;\n"
        continue
    if carry_routed:
        line = line.replace("NEW", "+ ROUTED", 1)
        carry_routed = False
    kept.append(line)

damaged = args.def_file + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text[:match.start(1)] + "".join(kept) + text[match.end(1):])
os.replace(damaged, args.def_file)
print("removed the stack at (%.3f, %.3f) on %s: %d vias (%s)" % (
    place[1] / units, place[2] / units, place[0], len(removed), " ".join(sorted(stacks[place]))))
