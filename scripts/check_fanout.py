#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import defaultdict

from check_floorplan import read_def, read_lef

LIMIT = 32
# Clock, scan enable and reset pins are not counted as loads. The scan data
# pin of the next register in a chain, or a lockup latch's data pin, counts
# like any other load, but a copy's distance is taken to its functional
# loads alone.
EXEMPT_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "SCE", "RESET_B", "SET_B"}
LOCKUP = re.compile(r"sg13g2_dllrq")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"sg13g2_s?df")
# A copy is named *_copy*, is a register that layout repair split off
# another one (its name with a number appended), or one that the layout's
# copy stage added (_placed and a number appended).
COPY_NAME = re.compile(r"_copy")
SPLIT_NAME = re.compile(r"^(.*\$_\w+?)_(\d+)$")
PLACED_NAME = re.compile(r"^(.*)_placed(\d+)$")
NEAR_UM = 150.0
REASONS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "copy_reasons.csv")
DISTANCE_REASONS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "copy_distance_reasons.csv")
REASON_COLUMNS = ["group", "cause", "reason", "source"]
CAUSES = ("placed timing", "load count", "timing")
RECORD_COLUMNS = ["group", "original", "copy", "loads_before", "loads_after", "distance_um", "cause", "reason",
                  "source"]


def read_pin_centres(paths):
    """Centre of each block pin's first shape, in the macro's own frame."""
    centres = {}
    macro = pin = None
    block = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin, block = words[1], None, False
                elif words[0] == "CLASS" and macro and pin is None:
                    block = words[1] == "BLOCK"
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and block and pin and (macro, pin) not in centres:
                    x1, y1, x2, y2 = (float(v) for v in words[1:5])
                    centres[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return centres


def oriented(x, y, width, height, orient):
    """A point of a cell's own frame in the placed frame, from the placed lower-left corner."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}[orient]


def base_name(register):
    return register.split("$")[0].replace("\\", "")


PLACED_ORIGINALS = set()


def copy_set(register):
    """The RTL name of a register's copies, without indices or copy number.
    Copies that the layout added, and the registers they were made from, form
    a set of their own."""
    name = re.sub(r"_copy\d*", "_copy", re.sub(r"\[[^\]]*\]", "", base_name(register)))
    if PLACED_NAME.match(register) or register in PLACED_ORIGINALS:
        return name + "_placed"
    return name


def original_name(register):
    """The register that the copy stands in for: its name without the copy number or copy index."""
    name = base_name(register)
    if re.search(r"_copy\d+", name):
        return re.sub(r"_copy\d+", "", name, count=1)
    return re.sub(r"_copy(\[[^\]]*\])?", "", name, count=1)


def read_reasons(path):
    if not os.path.isfile(path):
        sys.exit("fanout: no reason table %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != REASON_COLUMNS:
        sys.exit("fanout: %s does not start with %s" % (path, ",".join(REASON_COLUMNS)))
    reasons = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(REASON_COLUMNS) or not all(row):
            sys.exit("fanout: %s:%d: line not understood" % (path, number))
        entry = dict(zip(REASON_COLUMNS, row))
        if entry["cause"] not in CAUSES:
            sys.exit("fanout: %s:%d: cause is not one of %s" % (path, number, ", ".join(CAUSES)))
        if entry["group"] in reasons:
            sys.exit("fanout: %s:%d: %s is listed twice" % (path, number, entry["group"]))
        reasons[entry["group"]] = entry
    return reasons


def read_placed_record(path):
    """Reasons for the copy sets that the layout's copy stage made, from its record."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit("fanout: %s" % error)
    if rows and not {"action", "cause", "register"} <= set(rows[0]):
        sys.exit("fanout: %s has no action, cause and register columns" % path)
    reasons = {}
    for row in rows:
        if row["action"] != "added":
            continue
        name = copy_set(row["register"].replace("\\", ""))
        reasons.setdefault(name, {"group": name, "cause": "placed timing" if row["cause"] == "placed timing"
                                  else "load count",
                                  "reason": "copy made by the layout's copy stage for %s" % row["cause"],
                                  "source": "flow/register_copies.tcl; %s" % os.path.basename(path)})
    return reasons


def read_distance_reasons(path):
    """Copies allowed farther than NEAR_UM from their loads, by name pattern, with the reason."""
    if not os.path.isfile(path):
        sys.exit("fanout: no distance reason table %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["copy", "reason"]:
        sys.exit("fanout: %s does not start with copy,reason" % path)
    reasons = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 2 or not all(row):
            sys.exit("fanout: %s:%d: line not understood" % (path, number))
        reasons.append((row[0], row[1]))
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def", help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reasons", default=REASONS, help="why each set of copies was made")
    parser.add_argument("--distance-reasons", default=DISTANCE_REASONS,
                        help="copies that may stand farther than %.0f um from their loads, and why" % NEAR_UM)
    parser.add_argument("--placed-record", required=True,
                        help="the layout copy stage's record (3_place_copies_final.tsv): why it made each copy")
    parser.add_argument("--record", help="CSV of every copy group, written whatever the verdict")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    pin_centres = read_pin_centres(args.lef)
    reasons = read_reasons(args.reasons)
    distance_reasons = read_distance_reasons(args.distance_reasons)
    reasons.update(read_placed_record(args.placed_record))
    _, _, components, pins, nets, _, _ = read_def(args.placed_def)
    masters = {name: component[0] for name, component in components.items()}
    unknown = sorted({m for m in masters.values() if m not in directions})
    if unknown:
        sys.exit("fanout: no LEF for %s" % ", ".join(unknown))

    driver, loads, net_of = {}, defaultdict(list), {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if "DIRECTION INPUT" in pins[pin][3]:
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
            elif directions[masters[inst]].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def output_of(inst):
        return [pin for pin, kind in directions[masters[inst]].items() if kind == "OUTPUT"]

    def sinks(net):
        """Load pins of a net, followed through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and PASS_THROUGH.match(masters[inst]):
                for out in output_of(inst):
                    found.extend(sinks(net_of.get((inst, out))))
            elif pin not in EXEMPT_PINS:
                found.append((inst, pin))
        return found

    def source(net):
        """The net that a buffer or inverter chain starts from."""
        while net in driver and driver[net][0] != "PIN" and PASS_THROUGH.match(masters[driver[net][0]]):
            inst = driver[net][0]
            inputs = [p for p, kind in directions[masters[inst]].items() if kind == "INPUT"]
            net = net_of.get((inst, inputs[0]))
        return net

    def signature(register):
        """What a register loads: copies of one register load the same."""
        data = source(net_of.get((register, "D")))
        gate = driver.get(data, ("", ""))[0]
        if gate and gate != "PIN" and masters[gate].startswith("sg13g2_mux2"):
            own = {net_of.get((register, pin)) for pin in ("Q", "Q_N")}
            arms = [source(net_of.get((gate, pin))) for pin in ("A0", "A1")]
            held = [arm for arm in arms if arm not in own]
            if len(held) == 1:
                return ("enabled", held[0], source(net_of.get((gate, "S"))))
        return ("plain", data)

    def location(inst, pin):
        """Where a load or a copy sits: the cell's centre, a macro's pin or a port."""
        if inst == "PIN":
            if pins[pin][1] is None:
                sys.exit("fanout: port %s is not placed" % pin)
            return pins[pin][1]
        master, x, y, orient = components[inst]
        if x is None:
            sys.exit("fanout: %s is not placed" % inst)
        width, height = sizes[master]
        local = pin_centres.get((master, pin), (width / 2, height / 2))
        dx, dy = oriented(local[0], local[1], width, height, orient)
        return x + dx, y + dy

    def scan_data(inst, pin):
        return inst != "PIN" and (pin == "SCD" or (LOCKUP.match(masters[inst]) and pin == "D"))

    registers = sorted(name for name, master in masters.items() if REGISTER.match(master))
    load_pins, fanout = {}, {}
    for register in registers:
        load_pins[register] = [load for pin in output_of(register) if (register, pin) in net_of
                               for load in sinks(net_of[(register, pin)])]
        fanout[register] = len(load_pins[register])

    # REGISTER COPIES
    # Copies that load the same data are copies of one register bit. Copies
    # that each keep their own state (a shift register copied whole) are
    # told by name instead: the index right after _copy numbers the copy.
    copies = [r for r in registers if COPY_NAME.search(r)]
    for register in registers:
        placed = PLACED_NAME.match(register)
        if placed and placed.group(1) in fanout:
            copies.extend([register, placed.group(1)])
            if not COPY_NAME.search(placed.group(1)):
                PLACED_ORIGINALS.add(placed.group(1))
            continue
        split = SPLIT_NAME.match(register)
        if split and split.group(1) in fanout:
            copies.extend([register, split.group(1)])
    copies = sorted(set(copies))
    by_signature = defaultdict(list)
    for register in copies:
        by_signature[signature(register)].append(register)
    groups = defaultdict(list)
    for members in by_signature.values():
        if len(members) > 1:
            groups[min(members)] = members
            continue
        register = members[0]
        base = re.sub(r"_copy(\d+|\\\[\d+\\\])", "", register.split("$")[0])
        groups["name " + base].append(register)
    groups = sorted((sorted(set(m)) for m in groups.values()), key=lambda m: m[0])

    # Where a copy index was flattened together with the bit index (a packed
    # [copy][bit] array), several groups take one name. Copy 0 holds the
    # bits in order, so the lowest index of a group is its bit.
    originals = [", ".join(sorted({original_name(m) for m in members})) for members in groups]
    for index, members in enumerate(groups):
        if originals.count(originals[index]) > 1:
            numbers = [re.search(r"_copy\[(\d+)\]", base_name(m)) for m in members]
            if all(numbers):
                originals[index] += "[%d]" % min(int(n.group(1)) for n in numbers)

    # DISTANCE TO THE LOADS
    # Manhattan distance from the copy's centre to the centroid of the load
    # pins that it drives through buffers (cell centres, macro pins, ports),
    # scan data pins left out.
    distance = {}
    for members in groups:
        for register in members:
            points = [location(inst, pin) for inst, pin in load_pins[register] if not scan_data(inst, pin)]
            if not points:
                distance[register] = None
                continue
            here = location(register, None)
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            distance[register] = abs(here[0] - centre[0]) + abs(here[1] - centre[1])

    # REASONS
    faults = []
    named = set()
    rows = []
    for number, (members, original) in enumerate(zip(groups, originals)):
        before = sum(fanout[m] for m in members)
        entries = []
        for name in sorted({copy_set(m) for m in members}):
            if name not in reasons:
                faults.append("copy group %s has no row in %s" % (name, args.reasons))
                continue
            named.add(name)
            entries.append(reasons[name])
        if any(entry["cause"] == "load count" for entry in entries) and before <= LIMIT:
            faults.append("%s is listed as a load count, but its group has %d loads" % (original, before))
        for member in members:
            rows.append({
                "number": number,
                "group": " ".join(sorted({copy_set(m) for m in members})),
                "original": original,
                "copy": base_name(member),
                "loads_before": before,
                "loads_after": fanout[member],
                "distance_um": "" if distance[member] is None else "%.1f" % distance[member],
                "cause": "; ".join(sorted({e["cause"] for e in entries})),
                "reason": " / ".join(dict.fromkeys(e["reason"] for e in entries)),
                "source": " / ".join(dict.fromkeys(e["source"] for e in entries)),
            })
    for name in sorted(set(reasons) - named):
        faults.append("%s names %s, which is no copy group of the layout" % (args.reasons, name))

    print("Register copies: %d groups" % len(groups))
    print("%-60s %7s %7s %11s" % ("register", "after", "before", "distance_um"))
    first = None
    for row in rows:
        before = row["loads_before"] if row["number"] != first else ""
        first = row["number"]
        print("%-60s %7d %7s %11s" % (row["copy"], row["loads_after"], before, row["distance_um"] or "-"))

    print("Copy sets: %d" % len({row["group"] for row in rows}))
    print("%6s %6s %9s %9s %12s  %-12s %s" % ("groups", "copies", "before", "after_max", "distance_max", "cause",
                                               "set"))
    for name in sorted({row["group"] for row in rows}):
        chosen = [row for row in rows if row["group"] == name]
        befores = sorted({row["loads_before"] for row in chosen})
        spread = "%d" % befores[0] if len(befores) == 1 else "%d-%d" % (befores[0], befores[-1])
        distances = [float(row["distance_um"]) for row in chosen if row["distance_um"]]
        print("%6d %6d %9s %9d %12s  %-12s %s" % (len({row["number"] for row in chosen}), len(chosen), spread,
              max(row["loads_after"] for row in chosen), "%.1f" % max(distances) if distances else "-",
              chosen[0]["cause"], name))

    if args.record:
        os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
        with open(args.record, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=RECORD_COLUMNS, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
        print("copy record: %s" % args.record)

    # LIMIT
    over = sorted((r for r in registers if fanout[r] > LIMIT), key=lambda r: -fanout[r])
    print("Registers over %d loads: %d of %d" % (LIMIT, len(over), len(registers)))
    for register in over:
        print("OVER %-60s %5d" % (register.replace("\\", ""), fanout[register]))
    # DISTANCE
    # Every copy stands within NEAR_UM of the centroid of its loads, or its
    # name matches a row of the distance reasons.
    far = []
    used = set()
    for row in rows:
        if not row["distance_um"] or float(row["distance_um"]) <= NEAR_UM:
            continue
        reason = next((r for r in distance_reasons if fnmatch.fnmatchcase(row["copy"], r[0])), None)
        if reason:
            used.add(reason[0])
            print("FAR  %-60s %7s um: %s" % (row["copy"], row["distance_um"], reason[1]))
        else:
            far.append(row)
    print("Copies farther than %.0f um from their loads without a reason: %d" % (NEAR_UM, len(far)))
    for row in far:
        faults.append("%s stands %s um from its loads" % (row["copy"], row["distance_um"]))
    for pattern, _ in distance_reasons:
        if pattern not in used:
            faults.append("%s names %s, which no copy farther than %.0f um matches" % (args.distance_reasons, pattern,
                                                                                     NEAR_UM))
    for fault in faults:
        print("FAIL " + fault)
    failed = bool(over or faults)
    print("register fanout check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
