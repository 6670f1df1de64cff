import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port", help="output port whose driving cell loses its input")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# DRIVING CELL
# The cell whose output pin connects to the port; its first input is moved
# to a new wire that nothing drives, so the port is unknown in a four-state
# simulation.
instance = re.compile(r"^\s*sg13g2_\w+\s+\S+\s*\((?:[^;]*?)\.(?:X|Y|Q)\(%s\s*\)(?:[^;]*?)\);" % re.escape(args.port),
                      re.M | re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit("open_output_driver: %d cells drive %s in %s" % (len(found), args.port, args.netlist))
cell = found[0]
first_input = re.compile(r"\.(A|A1|D)\(([^()]+?)\s*\)")
if not first_input.search(cell.group(0)):
    sys.exit("open_output_driver: no input pin A, A1 or D on the driver of %s" % args.port)
open_wire = "%s_open" % args.port
opened = first_input.sub(lambda match: ".%s(%s)" % (match.group(1), open_wire), cell.group(0), count=1)
declaration = re.compile(r"^(\s*)wire ", re.M).search(text)
if not declaration:
    sys.exit("open_output_driver: no wire declaration in %s" % args.netlist)
text = (text[:declaration.start()] + "%swire %s;\n" % (declaration.group(1), open_wire) + text[declaration.start():cell.start()]
        + opened + text[cell.end():])

damaged = args.netlist + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text)
os.replace(damaged, args.netlist)
print(opened.strip())
