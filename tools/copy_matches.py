#!/usr/bin/env python3
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(
    description="Takes the layout's register copies out of a netlist and writes the register matches "
                "between the netlist and that single netlist, as eqcheck hints.")
parser.add_argument("netlist", help="flat netlist of the layout")
parser.add_argument("record", help="register copy record of the layout (TSV)")
parser.add_argument("single", help="netlist to write, without the copies")
parser.add_argument("hints", help="hints file to write (hints.lec)")
args = parser.parse_args()

INSTANCE = re.compile(r"^(\s*\w+\s+(\\\S+|\w+)\s*\()(.*?)(\);\n)", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def layout_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# COPIES
copies = {}
with open(args.record, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["action"] == "added":
            copies[layout_name(row["register"])] = layout_name(row["original"])

# STORAGE CELLS
with open(args.netlist) as handle:
    text = handle.read()
outputs = {}
for match in INSTANCE.finditer(text):
    pins = dict(CONNECTION.findall(match.group(3)))
    if "Q" in pins:
        outputs[plain(match.group(2))] = pins["Q"].strip()

for register, original in sorted(copies.items()):
    if register not in outputs:
        sys.exit("copy_matches: the netlist has no register %s" % register)
    if original not in outputs:
        sys.exit("copy_matches: the netlist has no register %s, the original of %s" % (original, register))
    if original in copies:
        sys.exit("copy_matches: the original %s of %s is a copy itself" % (original, register))

# SINGLE NETLIST
# Each copy goes, and its loads read the original's output again. The
# copy's output net stays declared, without a driver or a load.
moved = {outputs[register]: outputs[original] for register, original in copies.items()}


def reconnect(match):
    net = match.group(2).strip()
    if net in moved:
        return ".%s(%s)" % (match.group(1), moved[net] + (" " if moved[net].startswith("\\") else ""))
    return match.group(0)


def rewrite(match):
    if plain(match.group(2)) in copies:
        return ""
    return match.group(1) + CONNECTION.sub(reconnect, match.group(3)) + match.group(4)


single = INSTANCE.sub(rewrite, text)
body = re.sub(r"^\s*wire\b.*$", "", single, flags=re.M)
for net in moved:
    pattern = re.escape(net) + " " if net.startswith("\\") else r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])"
    if re.search(pattern, body):
        sys.exit("copy_matches: %s is still read outside a cell pin" % plain(net))
with open(args.single, "w") as handle:
    handle.write(single)

# MATCHES
# Design A is the netlist of the layout, design B the single netlist. Every
# storage cell of A stores what its namesake in B stores, and a copy what its
# original stores.
with open(args.hints, "w") as handle:
    for index, register in enumerate(sorted(outputs)):
        handle.write("word a%d = A:@q:%s\n" % (index, register))
        handle.write("word b%d = B:@q:%s\n" % (index, copies.get(register, register)))
        handle.write("map a%d = b%d\n" % (index, index))

print("copy_matches: %d storage cells, %d layout copies taken out" % (len(outputs), len(copies)))
