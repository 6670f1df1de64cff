#!/usr/bin/env python3
"""Print the logic cone in front of chosen register or port pins of a netlist.

The cone stops at registers, ports, tie cells and macros, and each gate is
printed once with its pins and nets, so that the cones of two netlists can be
put side by side.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
STOP_PREFIXES = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_tie", "sg13g2_slgcp", "RM_IHPSG13")
SKIP_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), bare(match.group(2)), match.group(3)
        if master in ("module", "wire", "input", "output") or master.startswith(SKIP_CELLS):
            continue
        connections = {pin: bare(net) for pin, net in PIN.findall(pins) if net}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or master.startswith("RM_IHPSG13") and pin.endswith("DOUT"):
                drivers[net] = (name, pin)
    return cells, drivers


def cone(cells, drivers, start_nets, depth):
    seen = set()
    lines = []
    frontier = [(net, 0) for net in start_nets]
    while frontier:
        net, level = frontier.pop(0)
        driver = drivers.get(net)
        if driver is None:
            lines.append(f"{'  ' * level}{net}: port or undriven")
            continue
        name, pin = driver
        master, connections = cells[name]
        inputs = ", ".join(f"{p}={n}" for p, n in sorted(connections.items()) if p not in OUTPUT_PINS)
        stop = master.startswith(STOP_PREFIXES)
        kind = "tie" if "tie" in master else "macro" if master.startswith("RM_") else "register"
        lines.append(f"{'  ' * level}{net} <- {name} ({master}{', ' + kind if stop else ''}) {inputs}")
        if stop or name in seen or level >= depth:
            continue
        seen.add(name)
        for p, n in sorted(connections.items()):
            if p not in OUTPUT_PINS:
                frontier.append((n, level + 1))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("pins", nargs="+", help="INSTANCE/PIN, or a net name")
    parser.add_argument("--depth", type=int, default=6)
    args = parser.parse_args()
    cells, drivers = read_netlist(args.netlist)
    for item in args.pins:
        if "/" in item and item.rsplit("/", 1)[0] in cells:
            name, pin = item.rsplit("/", 1)
            nets = [cells[name][1].get(pin)]
            if nets[0] is None:
                sys.exit(f"{name} has no pin {pin}")
            print(f"# {item} on net {nets[0]}")
        else:
            nets = [item]
            print(f"# net {item}")
        for line in cone(cells, drivers, nets, args.depth):
            print(line)
        print()


if __name__ == "__main__":
    main()
