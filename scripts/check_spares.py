#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import Checker, read_def, read_lef

REACH_UM = 150.0
TIE_FANOUT = 8
# Kind: (cell, count in each group)
MIX = {
    "flop": ("sg13g2_sdfrbpq_1", 1),
    "nand": ("sg13g2_nand2_1", 1),
    "nor": ("sg13g2_nor2_1", 1),
    "inv": ("sg13g2_inv_2", 1),
    "mux": ("sg13g2_mux2_1", 1),
    "and": ("sg13g2_and2_1", 1),
    "or": ("sg13g2_or2_1", 1),
    "buf": ("sg13g2_buf_2", 1),
}
TIE_CELL = "sg13g2_tielo"
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
SUPPLY_PINS = {"VDD", "VSS"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_def", help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    _, _, components, _, nets, _, _ = read_def(args.final_def)
    check = Checker()

    net_of, terminals_of = {}, {}
    for net, terminals in nets.items():
        terminals_of[net] = terminals
        for terminal in terminals:
            net_of[terminal] = net

    # GROUPS
    groups = defaultdict(dict)
    for name, (master, x, y, _) in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][name] = (match.group(2), master, x, y)
    if not check.expect(groups, "the layout has no spare groups"):
        return report(check)
    missing = sorted(set(range(max(groups) + 1)) - set(groups))
    for group in missing:
        check.faults.append("group spare_%d is missing" % group)

    centres = {}
    print("%-9s %9s %9s  %s  ties" % ("group", "x_um", "y_um", " ".join("%4s" % kind for kind in MIX)))
    for group in sorted(groups):
        cells = groups[group]
        counts = defaultdict(int)
        for name, (kind, master, x, y) in sorted(cells.items()):
            counts[kind] += 1
            if kind == "tie":
                check.expect(master == TIE_CELL, "%s is %s, not %s" % (name, master, TIE_CELL))
                continue
            if not check.expect(kind in MIX, "%s is of no spare kind" % name):
                continue
            check.expect(master == MIX[kind][0], "%s is %s, not %s" % (name, master, MIX[kind][0]))
            if not check.expect(x is not None, "%s is not placed" % name):
                continue

            # Inputs: each on a net driven by a tie cell of its own group,
            # with no other cell on the net but that group's spares.
            for pin, direction in directions.get(master, {}).items():
                if pin in SUPPLY_PINS:
                    continue
                net = net_of.get((name, pin))
                if direction == "INPUT":
                    if not check.expect(net is not None, "input %s/%s is open" % (name, pin)):
                        continue
                    ties = [inst for inst, other in terminals_of[net] if SPARE.match(inst)
                            and SPARE.match(inst).group(2) == "tie"]
                    strangers = [inst for inst, _ in terminals_of[net] if inst not in cells]
                    check.expect(len(ties) == 1 and ties[0] in cells and not strangers,
                                 "input %s/%s is not tied by its group (net %s)" % (name, pin, net))
                elif direction == "OUTPUT":
                    check.expect(net is None or terminals_of[net] == [(name, pin)],
                                 "output %s/%s drives net %s" % (name, pin, net))

        for kind, (_, count) in MIX.items():
            check.expect(counts[kind] == count, "group spare_%d has %d %s cells, not %d" % (group, counts[kind], kind, count))
        check.expect(counts["tie"] >= 1, "group spare_%d has no tie cell" % group)
        for name, (kind, _, _, _) in cells.items():
            if kind == "tie":
                loads = len(terminals_of.get(net_of.get((name, "L_LO")), [])) - 1
                check.expect(0 < loads <= TIE_FANOUT, "tie cell %s drives %d inputs" % (name, loads))

        logic = [(x + sizes[master][0] / 2, y + sizes[master][1] / 2) for kind, master, x, y in cells.values()
                 if kind != "tie" and x is not None]
        if logic:
            centres[group] = (sum(p[0] for p in logic) / len(logic), sum(p[1] for p in logic) / len(logic))
            print("spare_%-3d %9.1f %9.1f  %s  %4d" % (group, centres[group][0], centres[group][1],
                                                     " ".join("%4d" % counts[kind] for kind in MIX), counts["tie"]))

    # REACH
    # Straight distance from each register's centre to the nearest group's.
    worst, worst_register, beyond = 0.0, None, []
    for name, (master, x, y, _) in components.items():
        if not master.startswith("sg13g2_sdf") or SPARE.match(name) or x is None:
            continue
        cx, cy = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        near = min((math.hypot(cx - gx, cy - gy) for gx, gy in centres.values()), default=float("inf"))
        if near > worst:
            worst, worst_register = near, name
        if near > REACH_UM:
            beyond.append(name)
    check.expect(not beyond, "%d registers have no spare group within %.0f um (first %s)"
                 % (len(beyond), REACH_UM, ", ".join(sorted(beyond)[:3])))

    totals = defaultdict(int)
    for cells in groups.values():
        for kind, master, _, _ in cells.values():
            totals[master] += 1
    print("spare cells: %d groups, %s" % (len(groups), ", ".join("%d %s" % (totals[m], m) for m in sorted(totals))))
    print("farthest register from a spare group: %s, %.1f um (limit %.0f um)" % (worst_register, worst, REACH_UM))
    return report(check)


def report(check):
    for fault in check.faults[:20]:
        print("FAIL " + fault)
    if len(check.faults) > 20:
        print("FAIL ... %d more" % (len(check.faults) - 20))
    print("spare cell check: %s" % ("FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
