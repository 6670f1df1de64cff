import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("placed_def")
parser.add_argument("prefix", help="name of the copied register up to its index, e.g. u_sequencer.eig_select_copy")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


with open(args.placed_def) as handle:
    text = handle.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
statements = re.split(r"(;\s*\n)", text[start:end])

# COPIES AND THEIR OUTPUT NETS
terminal = re.compile(r"\( (\S+) (\S+) \)")
copies = {}
for index, statement in enumerate(statements):
    for inst, pin in terminal.findall(statement.split(" + ")[0]):
        if pin == "Q" and plain(inst).startswith(args.prefix):
            copies[plain(inst)] = index
if len(copies) < 2:
    sys.exit("merge_register_copies: fewer than two registers named %s*" % args.prefix)
keeper = min(copies)

# MOVE THE LOADS
# Scan data pins stay where they are, so that only the functional loads
# come together on one register.
moved = []
for name, index in copies.items():
    if name == keeper:
        continue
    statement = statements[index]
    head, _, tail = statement.partition(" + ")
    kept = []
    for inst, pin in terminal.findall(head):
        if plain(inst) in copies or pin == "SCD":
            kept.append((inst, pin))
        else:
            moved.append((inst, pin))
    net = head.split()[1]
    statements[index] = "    - %s %s%s" % (net, " ".join("( %s %s )" % t for t in kept), " + " + tail if tail else "")

index = copies[keeper]
head, _, tail = statements[index].partition(" + ")
statements[index] = "%s %s%s" % (head.rstrip(), " ".join("( %s %s )" % t for t in moved), " + " + tail if tail else "")

damaged = args.placed_def + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text[:start] + "".join(statements) + text[end:])
os.replace(damaged, args.placed_def)
print("moved %d loads of %d copies onto %s" % (len(moved), len(copies) - 1, keeper))
