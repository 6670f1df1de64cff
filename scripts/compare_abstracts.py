#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from decimal import Decimal, InvalidOperation

import abstract_shapes


# ANTENNA FIGURES
def antenna_figures(path):
    """Each pin's ANTENNA statements, as {pin: {(keyword, layer): value}}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise abstract_shapes.ShapeError(f"cannot read {path}: {error.strerror}")
    figures = {}
    pin = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if fields[:1] == ["PIN"] and len(fields) == 2:
            pin = fields[1]
            figures[pin] = {}
        elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == pin:
            pin = None
        elif fields and fields[0].startswith("ANTENNA"):
            if pin is None:
                raise abstract_shapes.ShapeError(f"{path} line {number}: {fields[0]} outside a pin")
            if fields[0] == "ANTENNAMODEL":
                if len(fields) != 3 or fields[2] != ";":
                    raise abstract_shapes.ShapeError(f"{path} line {number} is not read: {line.strip()}")
                figures[pin][(fields[0], "-")] = fields[1]
                continue
            if len(fields) != 5 or fields[2] != "LAYER" or fields[4] != ";":
                raise abstract_shapes.ShapeError(f"{path} line {number} is not read: {line.strip()}")
            try:
                value = Decimal(fields[1])
            except InvalidOperation:
                raise abstract_shapes.ShapeError(f"{path} line {number}: '{fields[1]}' is not a number")
            key = (fields[0], fields[3])
            if key in figures[pin]:
                raise abstract_shapes.ShapeError(f"{path} line {number}: {fields[0]} on {fields[3]} given twice")
            figures[pin][key] = value
    return figures


def area_of(figures, keyword):
    values = {value for (name, _), value in figures.items() if name == keyword}
    return ", ".join(str(value) for value in sorted(values)) or "-"


# THE REST OF THE LEF
def other_lines(path):
    """The LEF without its comments and ANTENNA statements, one statement a line."""
    lines = []
    for line in open(path).read().splitlines():
        line = line.split("#", 1)[0].strip()
        if line and not line.startswith("ANTENNA"):
            lines.append(re.sub(r"\s+", " ", line))
    return lines


def main():
    parser = argparse.ArgumentParser(description="What a top must read again when a block's abstract is rebuilt.")
    parser.add_argument("old_lef")
    parser.add_argument("new_lef")
    parser.add_argument("--pins", nargs=2, metavar=("OLD", "NEW"), help="the pin order files of both")
    parser.add_argument("--list", action="store_true", help="list every pin whose gate or diffusion area differs")
    args = parser.parse_args()

    try:
        old, new = abstract_shapes.read_lef(args.old_lef), abstract_shapes.read_lef(args.new_lef)
        old_figures, new_figures = antenna_figures(args.old_lef), antenna_figures(args.new_lef)
    except abstract_shapes.ShapeError as error:
        print(f"abstract comparison: FAIL, {error}")
        sys.exit(1)
    status = 0

    # SHAPES
    found = abstract_shapes.differences(old, new)
    for line in found:
        print(line)
    signal = sorted((name for name, pin in new["pins"].items() if pin["use"] == "SIGNAL"), key=abstract_shapes.natural)
    shapes = sum(len(port) for pin in new["pins"].values() for port in pin["ports"]) + len(new["obs"])
    if found:
        print(f"shapes: {len(found)} differences")
        status = 1
    else:
        print(f"shapes: equal, size, {len(new['pins'])} pins ({len(signal)} signal) and {shapes} shapes "
              f"with the obstructions")

    # PIN ORDER
    if args.pins:
        try:
            old_order, new_order = (open(path).read().splitlines() for path in args.pins)
        except OSError as error:
            print(f"pin order: FAIL, cannot read {error.filename}")
            sys.exit(1)
        changed = [line for line in difflib.unified_diff(old_order, new_order, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        if changed:
            print("\n".join(changed[:20]))
            print(f"pin order: {len(changed)} lines differ")
            status = 1
        else:
            print(f"pin order: equal, {len(new_order)} lines")

    # ANTENNA FIGURES
    missing = sorted(set(signal) - set(old_figures) | set(signal) - set(new_figures), key=abstract_shapes.natural)
    if missing:
        print(f"antenna figures: FAIL, no pin statement read for {', '.join(missing)}")
        sys.exit(1)
    differ = [name for name in signal if old_figures[name] != new_figures[name]]
    areas = []
    for name in differ:
        for keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            before, after = area_of(old_figures[name], keyword), area_of(new_figures[name], keyword)
            if before != after:
                areas.append((name, keyword, before, after))
    gate = sum(1 for area in areas if area[1] == "ANTENNAGATEAREA")
    diffusion = sum(1 for area in areas if area[1] == "ANTENNADIFFAREA")
    if args.list:
        for name, keyword, before, after in areas:
            print(f"{name}: {keyword} {before} -> {after}")
    bare = sum(1 for name in signal if not new_figures[name])
    print(f"antenna figures: {len(differ)} of {len(signal)} signal pins differ, "
          f"{len({area[0] for area in areas})} of them in gate or diffusion area "
          f"({gate} gate, {diffusion} diffusion); {bare} pins carry none")

    # REST OF THE LEF
    rest = [line for line in difflib.unified_diff(other_lines(args.old_lef), other_lines(args.new_lef),
                                                   lineterm="", n=0)
            if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    for line in rest[:20]:
        print(line)
    print(f"the LEF without its antenna figures: {'equal' if not rest else f'{len(rest)} lines differ'}")

    print(f"abstract comparison: {'PASS, drop-in' if status == 0 else 'FAIL, not a drop-in'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
