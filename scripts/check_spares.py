#!/usr/bin/env python3
import argparse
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
    parser.add_argument("--reach", action="store_true",
                        help="judge only the reach from each register to a wholly free group")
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
        return report(check, "spare reach check" if args.reach else "spare cell check")
    missing = sorted(set(range(max(groups) + 1)) - set(groups))
    for group in missing:
        check.faults.append("group spare_%d is missing" % group)

    centres = {}
    used = defaultdict(list)
    used_rows = []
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

            # A free spare has every input on a tie net of its own group that
            # no other cell joins, and its output open. A used one drives a
            # net; an input that it does not need may stay on its tie.
            output_nets = [net_of.get((name, pin)) for pin, direction in directions.get(master, {}).items()
                           if direction == "OUTPUT"]
            is_used = any(net is not None and len(terminals_of[net]) > 1 for net in output_nets)
            for pin, direction in directions.get(master, {}).items():
                if pin in SUPPLY_PINS or direction != "INPUT":
                    continue
                net = net_of.get((name, pin))
                if not check.expect(net is not None, "input %s/%s is open" % (name, pin)):
                    continue
                ties = [inst for inst, other in terminals_of[net] if SPARE.match(inst)
                        and SPARE.match(inst).group(2) == "tie"]
                strangers = [inst for inst, _ in terminals_of[net] if inst not in cells]
                tied = len(ties) == 1 and ties[0] in cells and not strangers
                if is_used:
                    check.expect(tied or not ties, "input %s/%s shares a tie net with other cells (net %s)"
                                 % (name, pin, net))
                else:
                    check.expect(tied, "input %s/%s is not tied by its group, and its output is open (net %s)"
                                 % (name, pin, net))
            for net in output_nets:
                check.expect(net is None or is_used, "output %s drives net %s with no load" % (name, net))
            if is_used:
                used[group].append(name)
                used_rows.append((name, master, next(net for net in output_nets if net is not None)))

        for kind, (_, count) in MIX.items():
            check.expect(counts[kind] == count, "group spare_%d has %d %s cells, not %d" % (group, counts[kind], kind, count))
        check.expect(counts["tie"] >= 1, "group spare_%d has no tie cell" % group)
        for name, (kind, _, _, _) in cells.items():
            if kind == "tie":
                loads = len(terminals_of.get(net_of.get((name, "L_LO")), [])) - 1
                check.expect(loads <= TIE_FANOUT, "tie cell %s drives %d inputs" % (name, loads))

        logic = [(x + sizes[master][0] / 2, y + sizes[master][1] / 2) for kind, master, x, y in cells.values()
                 if kind != "tie" and x is not None]
        if logic:
            centres[group] = logic
            print("spare_%-3d %9.1f %9.1f  %s  %4d%s" % (group, sum(p[0] for p in logic) / len(logic),
                                                       sum(p[1] for p in logic) / len(logic),
                                                       " ".join("%4d" % counts[kind] for kind in MIX), counts["tie"],
                                                       "  %d used" % len(used[group]) if used[group] else ""))

    totals = defaultdict(int)
    for cells in groups.values():
        for kind, master, _, _ in cells.values():
            totals[master] += 1
    print("spare cells: %d groups, %s" % (len(groups), ", ".join("%d %s" % (totals[m], m) for m in sorted(totals))))
    for name, master, net in sorted(used_rows):
        print("used: %s (%s) drives %s" % (name, master, net))
    logic_total = sum(count for master, count in totals.items() if master != TIE_CELL)
    used_groups = [group for group in groups if used[group]]
    print("spare cells used: %d of %d, in %d groups; free: %d; wholly free groups: %d of %d"
          % (len(used_rows), logic_total, len(used_groups), logic_total - len(used_rows),
             len(groups) - len(used_groups), len(groups)))
    for master in sorted(totals):
        if master != TIE_CELL:
            in_use = sum(1 for _, used_master, _ in used_rows if used_master == master)
            print("  %-18s used %3d, free %3d" % (master, in_use, totals[master] - in_use))
    if args.reach:
        check = Checker()
        reach(check, components, sizes, {group: centres[group] for group in centres if not used[group]})
    return report(check, "spare reach check" if args.reach else "spare cell check")


def reach(check, components, sizes, free_groups):
    """Distance along the routing axes, between cell centres, from each
    register to the farthest cell of the nearest wholly free group, as the
    ECO script measures a spare's distance."""
    worst, worst_register, beyond = 0.0, None, []
    for name, (master, x, y, _) in components.items():
        if not master.startswith("sg13g2_sdf") or SPARE.match(name) or x is None:
            continue
        cx, cy = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        near = min((max(abs(cx - px) + abs(cy - py) for px, py in cells) for cells in free_groups.values()),
                   default=float("inf"))
        if near > worst:
            worst, worst_register = near, name
        if near > REACH_UM:
            beyond.append((name, cx, cy, near))
    print("farthest register from a wholly free spare group: %s, %.1f um along the routing axes (limit %.0f um)"
          % (worst_register, worst, REACH_UM))

    # Where: registers beyond reach, by unit, with the box they lie in.
    units = defaultdict(list)
    for name, cx, cy, near in beyond:
        units[name.split(".")[0] if "." in name else "top"].append((cx, cy, near))
    for unit, points in sorted(units.items(), key=lambda item: -len(item[1])):
        print("beyond reach: %-14s %4d registers, x %.0f to %.0f um, y %.0f to %.0f um, farthest %.1f um"
              % (unit, len(points), min(p[0] for p in points), max(p[0] for p in points),
                 min(p[1] for p in points), max(p[1] for p in points), max(p[2] for p in points)))
    check.expect(not beyond, "%d registers have no wholly free spare group within %.0f um (first %s)"
                 % (len(beyond), REACH_UM, ", ".join(sorted(b[0] for b in beyond)[:3])))


def report(check, title="spare cell check"):
    for fault in check.faults[:20]:
        print("FAIL " + fault)
    if len(check.faults) > 20:
        print("FAIL ... %d more" % (len(check.faults) - 20))
    print("%s: %s" % (title, "FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
