import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", required=True, help="the cell library's LEF")
parser.add_argument("--drivers", choices=("clock", "data"), required=True,
                    help="cells that drive clock nets, or every other cell with an output")
args = parser.parse_args()

# CELL SIZES AND OUTPUTS
outputs, cell = {}, None
with open(args.lef) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            cell = words[1]
            outputs[cell] = set()
        elif words[:1] == ["PIN"] and cell:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and cell:
            outputs[cell].add(pin)


def weakest(master):
    """The smallest drive of the same function, as the library names sizes."""
    base = re.match(r"(sg13g2_\w+?)_(\d+)$", master)
    if not base:
        return master
    sizes = [int(m.group(1)) for m in (re.match(r"%s_(\d+)$" % re.escape(base.group(1)), c) for c in outputs) if m]
    return "%s_%d" % (base.group(1), min(sizes))


with open(args.def_file) as handle:
    text = handle.read()

# DRIVERS OF CLOCK NETS
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
components = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M))
clock_drivers = set()
for statement in re.split(r";\s*\n", text[nets_start:nets_end]):
    if "USE CLOCK" not in statement:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]):
        if pin in outputs.get(components.get(inst, ""), ()):
            clock_drivers.add(inst)

# WEAKER MASTERS
changed = {}
for inst, master in components.items():
    if not outputs.get(master):
        continue
    if (inst in clock_drivers) != (args.drivers == "clock"):
        continue
    if weakest(master) != master:
        changed[inst] = weakest(master)
if not changed:
    sys.exit("weaken_cells: no %s driver to weaken in %s" % (args.drivers, args.def_file))

component = re.compile(r"^(\s*- )(\S+) (\S+)", re.M)
section_start = text.index("\nCOMPONENTS ")
section_end = text.index("\nEND COMPONENTS")
section = component.sub(lambda m: "%s%s %s" % (m.group(1), m.group(2), changed.get(m.group(2), m.group(3))),
                        text[section_start:section_end])

damaged = args.def_file + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text[:section_start] + section + text[section_end:])
os.replace(damaged, args.def_file)
print("%d %s drivers weakened" % (len(changed), args.drivers))
