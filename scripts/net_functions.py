#!/usr/bin/env python3
"""Find nets of a gate-level netlist that compute a given function.

Every register output and port is given random values (address bits are
drawn from the register map half of the time), the combinational logic is
evaluated bit-parallel from the cells' Liberty functions, and each net in the
cones of the named pins is compared with each target expression, true or
complemented. A match on every sample is a candidate, not a proof: the
patched netlist is proved by the equivalence check.
"""

import argparse
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from netlist_cone import OUTPUT_PINS, STOP_PREFIXES, read_netlist  # noqa: E402


def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            expression = match.group(1)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = expression
    return functions


class Evaluator:
    def __init__(self, cells, drivers, functions, leaves, mask):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.values = dict(leaves)
        self.mask = mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.cells[name]
            if master.startswith(STOP_PREFIXES):
                raise KeyError(f"register or macro output {current} has no value")
            expression = self.functions[(master, pin)]
            inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def cone_nets(cells, drivers, start_nets, depth):
    nets = set()
    frontier = [(net, 0) for net in start_nets]
    while frontier:
        net, level = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None or level >= depth:
            continue
        master, connections = cells[driver[0]]
        if master.startswith(STOP_PREFIXES):
            continue
        for pin, input_net in connections.items():
            if pin not in OUTPUT_PINS:
                frontier.append((input_net, level + 1))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="INSTANCE/PIN whose cones are searched")
    parser.add_argument("--target", action="append", required=True, help="NAME=EXPRESSION over names in --define")
    parser.add_argument("--define", action="append", default=[], help="NAME=NET, a leaf used by the targets")
    parser.add_argument("--address", default="", help="NAME[0..13] bits drawn from these word addresses")
    parser.add_argument("--words", default="", help="comma-separated word addresses")
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--samples", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    functions = liberty_functions(args.liberty)
    mask = (1 << args.samples) - 1
    rng = random.Random(args.seed)

    # Leaves: every register output and undriven net gets random values.
    leaves = {}
    for net, (name, pin) in drivers.items():
        if cells[name][0].startswith(STOP_PREFIXES):
            leaves[net] = rng.getrandbits(args.samples)
    defines = dict(item.split("=", 1) for item in args.define)
    if args.address:
        words = [int(word, 0) for word in args.words.split(",")]
        chosen = [rng.choice(words) if rng.random() < 0.5 else rng.getrandbits(14) for _ in range(args.samples)]
        for bit in range(14):
            net = f"{args.address}[{bit}]"
            leaves[net] = sum(((word >> bit) & 1) << k for k, word in enumerate(chosen))
    for name, net in defines.items():
        if net not in leaves and net in drivers:
            continue
        leaves.setdefault(net, rng.getrandbits(args.samples))

    evaluator = Evaluator(cells, drivers, functions, leaves, mask)
    scope = {name: evaluator.value(net) for name, net in defines.items()}
    if args.address:
        for bit in range(14):
            scope[f"a{bit}"] = leaves[f"{args.address}[{bit}]"]
    targets = {}
    for item in args.target:
        name, expression = item.split("=", 1)
        targets[name] = eval(expression, {}, scope) & mask

    start = []
    for item in args.pins:
        name, pin = item.rsplit("/", 1)
        start.append(cells[name][1][pin])
    nets = sorted(cone_nets(cells, drivers, start, args.depth))
    print(f"{len(nets)} nets in the cones of {len(start)} pins, {args.samples} samples")
    for name, target in targets.items():
        ones = bin(target).count("1")
        found = []
        for net in nets:
            try:
                value = evaluator.value(net)
            except KeyError:
                continue
            if value == target:
                found.append(net)
            elif value == (~target & mask):
                found.append("~" + net)
        print(f"{name} (true in {ones} samples): {' '.join(found) if found else 'no net'}")


if __name__ == "__main__":
    main()
