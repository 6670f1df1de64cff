#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

CHECK = "rail stacks"
# Routing layers of a rail stack, bottom up, and the cut layer above each
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
RAIL_LAYER, STRAP_LAYER = ROUTING[0], ROUTING[-1]
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY", "VOLTAGE"}
SHOWN = 5


def fail(message):
    print("%s: %s" % (CHECK, message))
    print("%s check: FAIL" % CHECK)
    sys.exit(1)


# VIA DEFINITIONS
# Each via as (cut layer, rows, columns). A generated via gives its array in
# ROWCOL; a via drawn as rectangles has as many columns as its cuts have
# distinct x positions.
def via_from_rule(text):
    layers = re.search(r"\bLAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if not layers:
        return None
    rowcol = re.search(r"\bROWCOL\s+(\d+)\s+(\d+)", text)
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    return layers.group(2), rows, columns


def via_from_rects(rects):
    cuts = [rect for rect in rects if rect[0] in CUTS]
    if not cuts or len({rect[0] for rect in cuts}) != 1:
        return None
    columns = len({round((rect[1] + rect[3]) / 2, 4) for rect in cuts})
    rows = len({round((rect[2] + rect[4]) / 2, 4) for rect in cuts})
    return cuts[0][0], rows, columns


def read_def_vias(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return vias
    for statement in re.findall(r"^\s*-\s+(.*?);\s*$", match.group(1), re.S | re.M):
        name = statement.split()[0]
        if "VIARULE" in statement:
            via = via_from_rule(statement)
        else:
            via = via_from_rects([(layer, *map(float, corners)) for layer, *corners in re.findall(
                r"\+ RECT\s+(\S+)(?:\s+\+ MASK \d+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)])
        if via is None:
            fail("unparsed via definition %s in the DEF" % name)
        vias[name] = via
    return vias


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            # A top-level VIA block; a VIA inside a macro's geometry ends in ';'.
            if len(words) not in (2, 3) or words[0] != "VIA" or words[-1] == ";":
                continue
            name, layer, rects, body = words[1], None, [], []
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                line = lines[index].split()
                body.append(lines[index])
                if line[:1] == ["LAYER"]:
                    layer = line[1]
                elif line[:1] == ["RECT"] and layer:
                    rects.append((layer, *map(float, line[1:5])))
                index += 1
            via = via_from_rule(" ".join(body)) if any("VIARULE" in line for line in body) else via_from_rects(rects)
            if via is not None:
                vias[name] = via
    return vias


# SUPPLY WIRING
# Every statement of SPECIALNETS is read whole: a token that the reader does
# not know fails the check rather than drop a shape.
def read_special(text):
    match = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        fail("the DEF has no SPECIALNETS section")
    statements = re.findall(r"^\s*-\s+(.*?);\s*$", match.group(2), re.S | re.M)
    if len(statements) != int(match.group(1)):
        fail("SPECIALNETS holds %d nets, not %s" % (len(statements), match.group(1)))
    wires, placements = [], []
    for statement in statements:
        tokens = statement.split()
        net = tokens[0]
        index = 1
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                fail("unparsed token '%s' in the wiring of %s" % (tokens[index], net))
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                while True:
                    index = read_wire(tokens, index, net, wires, placements)
                    if index < len(tokens) and tokens[index] == "NEW":
                        index += 1
                        continue
                    break
            elif keyword in NET_OPTIONS:
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                fail("%s of %s is not read by this check" % (keyword, net))
    return wires, placements


def read_wire(tokens, index, net, wires, placements):
    if index + 1 >= len(tokens):
        fail("wiring of %s ends early" % net)
    layer, width = tokens[index], tokens[index + 1]
    if not width.isdigit():
        fail("unparsed width '%s' on %s of %s" % (width, layer, net))
    width = int(width)
    index += 2
    shape = None
    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        index += 3
    points, x, y = [], None, None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                fail("unparsed point %s on %s of %s" % (" ".join(values), layer, net))
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else 0
            points.append((x, y, extension))
            index = end + 1
        elif token == "MASK":
            index += 2
        else:
            if x is None:
                fail("via %s of %s has no place" % (token, net))
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            repeat_x, repeat_y, step_x, step_y = 1, 1, 0, 0
            if index < len(tokens) and tokens[index] == "DO":
                repeat_x, repeat_y = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            for column in range(repeat_x):
                for row in range(repeat_y):
                    placements.append((net, token, orient, x + column * step_x, y + row * step_y))
    half = width / 2
    for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
        if y0 == y1:
            low, high = sorted(((x0, extension0), (x1, extension1)))
            wires.append((net, layer, shape, (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
        elif x0 == x1:
            low, high = sorted(((y0, extension0), (y1, extension1)))
            wires.append((net, layer, shape, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
        else:
            fail("diagonal wire on %s of %s" % (layer, net))
    return index


# RAILS
# Rail pieces of one net and row that touch are one rail, as the grid
# generator drew them.
def merge_rails(wires):
    rows = defaultdict(list)
    for net, layer, shape, (x0, y0, x1, y1) in wires:
        if layer == RAIL_LAYER:
            rows[(net, y0, y1)].append([x0, x1])
    rails = []
    for (net, y0, y1), pieces in rows.items():
        pieces.sort()
        merged = [pieces[0]]
        for piece in pieces[1:]:
            if piece[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], piece[1])
            else:
                merged.append(piece)
        rails += [(net, (x0, y0, x1, y1)) for x0, x1 in merged]
    return rails


# The regular straps share the most common spacing and offset; the rest
# were added over column macros.
def strap_pitch(straps):
    gaps, offsets = Counter(), Counter()
    by_net = defaultdict(list)
    for net, rect in straps:
        by_net[net].append((rect[0] + rect[2]) / 2)
    for centres in by_net.values():
        centres.sort()
        gaps.update(round(b - a) for a, b in zip(centres, centres[1:]))
    if not gaps:
        return None, {}
    pitch = gaps.most_common(1)[0][0]
    for net, centres in by_net.items():
        offsets[net] = Counter(round(centre) % pitch for centre in centres).most_common(1)[0][0]
    return pitch, offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF with the power grid (3_place.def or 6_final.def)")
    parser.add_argument("--columns", type=int, required=True, help="cut columns of each rail stack")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs for vias that the DEF does not define")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (args.def_file, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("%s has no DEF units" % args.def_file)
    units = int(units.group(1))
    vias = read_lef_vias(args.lef)
    vias.update(read_def_vias(text))
    wires, placements = read_special(text)

    def um(value):
        return value / units

    # THE GRID
    # Rails are the grid's Metal1 follow-pins, straps every TopMetal1 shape.
    # The memory grids draw Metal5 straps over the macros and take their
    # vias from Metal4 and Metal5, so they add no rail, no strap and no via
    # from Metal1.
    rails = merge_rails(wires)
    straps = [(net, rect) for net, layer, shape, rect in wires if layer == STRAP_LAYER]
    for net, layer, shape, (x0, y0, x1, y1) in wires:
        if layer == RAIL_LAYER and (shape != "FOLLOWPIN" or x1 - x0 <= y1 - y0):
            fail("Metal1 shape of %s at (%.3f, %.3f) is not a horizontal follow-pin" % (net, um(x0), um(y0)))
        if layer == STRAP_LAYER and y1 - y0 <= x1 - x0:
            fail("TopMetal1 shape of %s at (%.3f, %.3f) is not a vertical strap" % (net, um(x0), um(y0)))
    if not rails or not straps:
        fail("empty grid: %d Metal1 rails, %d TopMetal1 straps in %s" % (len(rails), len(straps), args.def_file))
    pitch, offsets = strap_pitch(straps)

    # CUTS BY LAYER AND NET
    cuts = defaultdict(lambda: defaultdict(list))
    for net, name, orient, x, y in placements:
        if name not in vias:
            fail("via %s of %s is defined neither in the DEF nor in the LEFs" % (name, net))
        cut, rows, columns = vias[name]
        if orient in ROTATED:
            columns = rows
        if cut in CUTS:
            cuts[(net, cut)][y].append((x, columns, name))
    for table in cuts.values():
        for row in table.values():
            row.sort()
    ys = {key: sorted(table) for key, table in cuts.items()}

    def cuts_in(net, cut, box):
        found = []
        keys = ys.get((net, cut), [])
        for y in keys[bisect.bisect_left(keys, box[1]):bisect.bisect_right(keys, box[3])]:
            row = cuts[(net, cut)][y]
            found += [(x, y, columns, name) for x, columns, name in
                      row[bisect.bisect_left(row, (box[0],)):bisect.bisect_right(row, (box[2], float("inf")))]]
        return found

    # CROSSINGS
    # A rail and a strap of the same net that overlap cross, wherever the
    # rail runs. The grid generator draws no rail over a macro or its halo
    # (the rows stop short of it), so a strap over a macro crosses nothing
    # there, and it extends a rail that ends under a strap to the strap's
    # far edge, so every crossing spans the whole strap. No crossing is left
    # without a stack by the scheme; a stack that the generator drops for an
    # obstruction in its path is reported as missing like any other.
    counts = defaultdict(Counter)
    missing, wrong, partial, used = [], [], [], set()
    strap_counts = defaultdict(Counter)
    straps_of = defaultdict(list)
    for net, rect in straps:
        straps_of[net].append(rect)
    for net, (rx0, ry0, rx1, ry1) in rails:
        for sx0, sy0, sx1, sy1 in straps_of[net]:
            x0, x1 = max(rx0, sx0), min(rx1, sx1)
            if x0 >= x1 or ry0 < sy0 or ry1 > sy1:
                continue
            place = ((x0 + x1) / 2, (ry0 + ry1) / 2)
            centre = round((sx0 + sx1) / 2)
            regular = pitch is None or centre % pitch == offsets[net]
            counts[net]["crossings"] += 1
            strap_counts[(net, centre, regular)]["crossings"] += 1
            if (x0, x1) != (sx0, sx1):
                partial.append((net, place))
            levels = {cut: cuts_in(net, cut, (x0, ry0, x1, ry1)) for cut in CUTS}
            for cut, found in levels.items():
                used.update((net, cut, x, y, name) for x, y, _, name in found)
            present = [cut for cut in CUTS if levels[cut]]
            if len(present) < len(CUTS):
                missing.append((net, place, present))
                continue
            counts[net]["stacks"] += 1
            strap_counts[(net, centre, regular)]["stacks"] += 1
            widths = {cut: sum(columns for _, _, columns, _ in levels[cut]) for cut in CUTS}
            if any(width != args.columns for width in widths.values()):
                counts[net]["wrong width"] += 1
                wrong.append((net, place, widths))

    # Cuts of a rail stack that stand on no crossing mean a rail or strap
    # that this check did not see.
    stray = Counter()
    for (net, cut), table in cuts.items():
        if cut != CUTS[0]:
            continue
        for y, row in table.items():
            for x, _, name in row:
                if (net, cut, x, y, name) not in used:
                    stray[net] += 1

    # REPORT
    print("%s: %s, %d cut columns a stack" % (CHECK, args.def_file, args.columns))
    print("grid: %d Metal1 rails, %d TopMetal1 straps%s" % (
        len(rails), len(straps), " at a %.2f um pitch" % um(pitch) if pitch else ""))
    for (net, centre, regular), count in sorted(strap_counts.items()):
        if not regular:
            print("%s strap off the pitch at x %.3f um (over a column macro): %d crossings, %d stacks" % (
                net, um(centre), count["crossings"], count["stacks"]))
    print("bare by the scheme: none (no rail under a macro or its halo, rail ends extended across the strap)")
    if partial:
        print("rail ends under a strap, not extended: %d, first at (%.3f, %.3f)" % (
            len(partial), um(partial[0][1][0]), um(partial[0][1][1])))
    print("%-4s %10s %7s %8s %12s" % ("net", "crossings", "stacks", "missing", "wrong width"))
    for net in sorted(counts):
        count = counts[net]
        print("%-4s %10d %7d %8d %12d" % (net, count["crossings"], count["stacks"],
                                          count["crossings"] - count["stacks"], count["wrong width"]))
    for net in sorted(counts):
        places = [(place, present) for other, place, present in missing if other == net]
        if places:
            shown = ", ".join("(%.3f, %.3f)%s" % (um(x), um(y), " with %s only" % "+".join(present) if present else "")
                              for (x, y), present in sorted(places)[:SHOWN])
            print("%s missing %d: %s%s" % (net, len(places), shown, " ..." if len(places) > SHOWN else ""))
    for net, (x, y), widths in sorted(wrong)[:SHOWN]:
        print("%s wrong width at (%.3f, %.3f): %s" % (
            net, um(x), um(y), ", ".join("%s %d" % (cut, widths[cut]) for cut in CUTS)))

    faults = []
    crossings = sum(count["crossings"] for count in counts.values())
    if not crossings:
        faults.append("no rail crosses a strap of its net")
    if missing:
        faults.append("%d of %d crossings have no full stack" % (len(missing), crossings))
    if wrong:
        faults.append("%d stacks are not %d cuts wide" % (len(wrong), args.columns))
    for net, count in sorted(stray.items()):
        faults.append("%d %s cuts on %s stand on no crossing" % (count, CUTS[0], net))
    for fault in faults:
        print("FAIL " + fault)
    print("%s check: %s" % (CHECK, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
