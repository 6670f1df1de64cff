#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Statements read to their ';' and not listed. Antenna figures follow the
# netlist inside the block, not the shapes that the top sees.
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIPPED = {"FOREIGN", "SYMMETRY", "SITE", "EEQ", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
GEOMETRY_SKIPPED = {"WIDTH", "CLASS"}


class ShapeError(Exception):
    pass


# LEF READER
class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            self.items += [(token, number) for token in line.split()]
        self.position = 0

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def next(self, what="a statement"):
        if self.position >= len(self.items):
            raise ShapeError(f"the file ends where {what} should follow")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.items)

    def statement(self):
        """Tokens up to the next ';', which is consumed."""
        tokens = []
        while (token := self.next("';'")) != ";":
            tokens.append(token)
        return tokens

    def expect_end(self, name):
        found = self.next(f"END {name}")
        if found != name:
            raise ShapeError(f"line {self.line()}: END {found} where END {name} should stand")


def number(token, tokens):
    try:
        value = Decimal(token)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise ShapeError(f"line {tokens.line()}: '{token}' is not a number")
    return value


def read_geometry(tokens, owner):
    """LAYER and RECT statements up to END, as (layer, x0, y0, x1, y1)."""
    shapes = []
    layer = None
    while True:
        keyword = tokens.next(f"the shapes of {owner}")
        if keyword == "END":
            return shapes
        line = tokens.line()
        arguments = tokens.statement()
        if keyword == "LAYER":
            if not arguments:
                raise ShapeError(f"line {line}: LAYER without a name in {owner}")
            layer = arguments[0]
        elif keyword == "RECT":
            if arguments[:1] == ["MASK"]:
                arguments = arguments[2:]
            if len(arguments) != 4:
                raise ShapeError(f"line {line}: RECT in {owner} needs four numbers")
            if layer is None:
                raise ShapeError(f"line {line}: RECT in {owner} before any LAYER")
            x0, y0, x1, y1 = (number(token, tokens) for token in arguments)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in GEOMETRY_SKIPPED:
            pass
        else:
            raise ShapeError(f"line {line}: {keyword} in {owner} is not read")


def read_pin(tokens, name):
    pin = {"direction": "-", "use": "-", "ports": []}
    while True:
        keyword = tokens.next(f"the body of pin {name}")
        if keyword == "END":
            tokens.expect_end(name)
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_geometry(tokens, f"pin {name}"))
            continue
        line = tokens.line()
        arguments = tokens.statement()
        if keyword in ("DIRECTION", "USE"):
            if not arguments:
                raise ShapeError(f"line {line}: {keyword} without a value in pin {name}")
            pin[keyword.lower()] = "_".join(arguments)
        elif keyword in PIN_SKIPPED or keyword.startswith("ANTENNA"):
            pass
        else:
            raise ShapeError(f"line {line}: {keyword} in pin {name} is not read")


def read_macro(tokens, name):
    macro = {"name": name, "class": "-", "origin": (Decimal(0), Decimal(0)), "size": None, "pins": {}, "obs": []}
    while True:
        keyword = tokens.next(f"the body of macro {name}")
        if keyword == "END":
            tokens.expect_end(name)
            break
        if keyword == "PIN":
            pin_name = tokens.next("a pin name")
            if pin_name in macro["pins"]:
                raise ShapeError(f"line {tokens.line()}: pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if keyword == "OBS":
            macro["obs"] += read_geometry(tokens, "OBS")
            continue
        line = tokens.line()
        arguments = tokens.statement()
        if keyword == "CLASS":
            macro["class"] = "_".join(arguments) or "-"
        elif keyword == "ORIGIN" and len(arguments) == 2:
            macro["origin"] = tuple(number(token, tokens) for token in arguments)
        elif keyword == "SIZE" and len(arguments) == 3 and arguments[1] == "BY":
            macro["size"] = (number(arguments[0], tokens), number(arguments[2], tokens))
        elif keyword in MACRO_SKIPPED:
            pass
        else:
            raise ShapeError(f"line {line}: {keyword} {' '.join(arguments)} in macro {name} is not read")
    if macro["size"] is None:
        raise ShapeError(f"macro {name} has no SIZE")
    if not macro["pins"]:
        raise ShapeError(f"macro {name} has no PIN")
    return macro


def read_lef(path):
    try:
        tokens = Tokens(open(path).read())
    except OSError as error:
        raise ShapeError(f"cannot read {path}: {error.strerror}")
    try:
        return read_library(tokens)
    except ShapeError as error:
        raise ShapeError(f"{path}: {error}")


def read_library(tokens):
    macros = []
    while not tokens.done():
        keyword = tokens.next()
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next("a macro name")))
        elif keyword == "UNITS" or keyword == "PROPERTYDEFINITIONS":
            while tokens.next(f"END {keyword}") != "END" or tokens.next(f"END {keyword}") != keyword:
                pass
        elif keyword == "END":
            if tokens.next("END LIBRARY") != "LIBRARY" or not tokens.done():
                raise ShapeError(f"line {tokens.line()}: END where END LIBRARY, the last statement, should stand")
        elif keyword in LIBRARY_SKIPPED:
            tokens.statement()
        else:
            raise ShapeError(f"line {tokens.line()}: {keyword} is not read")
    if len(macros) != 1:
        raise ShapeError(f"{len(macros)} macros, where a block abstract holds one")
    return canonical(macros[0])


def canonical(macro):
    """Pins and obstructions in one order, whatever order the writer chose."""
    pins = {}
    for name, pin in macro["pins"].items():
        ports = sorted(tuple(sorted(port)) for port in pin["ports"])
        if not ports or not all(ports):
            raise ShapeError(f"pin {name} has a port without a shape, or no port")
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "ports": ports}
    return {"class": macro["class"], "origin": macro["origin"], "size": macro["size"], "pins": pins,
            "obs": sorted(macro["obs"])}


# LISTING
def um(value):
    digits = max(3, -value.normalize().as_tuple().exponent)
    return f"{value:.{digits}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listing(abstract):
    lines = [f"class {abstract['class']}", "origin %s %s" % tuple(map(um, abstract["origin"])),
             "size %s %s" % tuple(map(um, abstract["size"]))]
    for name in sorted(abstract["pins"], key=natural):
        pin = abstract["pins"][name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']}")
        for index, port in enumerate(pin["ports"], 1):
            for layer, *box in port:
                lines.append(f"rect {name} {index} {layer} " + " ".join(map(um, box)))
    for layer, *box in abstract["obs"]:
        lines.append(f"obs {layer} " + " ".join(map(um, box)))
    return lines


def read_listing(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ShapeError(f"cannot read {path}: {error.strerror}")
    abstract = {"class": None, "origin": None, "size": None, "pins": {}, "obs": []}
    ports = {}
    # Kind: (fields on the line, first coordinate field)
    layout_of = {"class": (2, 2), "origin": (3, 1), "size": (3, 1), "pin": (4, 4), "rect": (8, 4), "obs": (6, 2)}
    for number_of_line, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path} line {number_of_line}"
        if fields[0] not in layout_of or layout_of[fields[0]][0] != len(fields):
            raise ShapeError(f"{where} is not a listing line: {line}")
        try:
            values = [Decimal(field) for field in fields[layout_of[fields[0]][1]:]]
        except InvalidOperation:
            values = [Decimal("NaN")]
        if not all(value.is_finite() for value in values):
            raise ShapeError(f"{where} has a coordinate that is not a number: {line}")
        kind = fields[0]
        if kind in ("class", "origin", "size"):
            if abstract[kind] is not None:
                raise ShapeError(f"{where} gives the {kind} a second time")
            abstract[kind] = fields[1] if kind == "class" else tuple(values)
        elif kind == "pin":
            if fields[1] in abstract["pins"]:
                raise ShapeError(f"{where} gives pin {fields[1]} a second time")
            abstract["pins"][fields[1]] = {"direction": fields[2], "use": fields[3], "ports": []}
        elif kind == "rect":
            if fields[1] not in abstract["pins"] or not fields[2].isdigit():
                raise ShapeError(f"{where} is not a shape of a port of a pin listed above: {line}")
            ports.setdefault((fields[1], fields[2]), []).append((fields[3], *values))
        else:
            abstract["obs"].append((fields[1], *values))
    for key in ("class", "origin", "size"):
        if abstract[key] is None:
            raise ShapeError(f"{path} gives no {key}")
    if not abstract["pins"]:
        raise ShapeError(f"{path} lists no pin")
    for (name, _), shapes in ports.items():
        abstract["pins"][name]["ports"].append(shapes)
    return canonical(abstract)


# COMPARISON
def box_text(shape):
    return "(%s)" % " ".join(um(value) for value in shape[1:])


def shape_differences(owner, reference, layout):
    """Shapes of one pin or of the obstructions, as moved, removed and added."""
    removed = Counter(reference) - Counter(layout)
    added = Counter(layout) - Counter(reference)
    lines = []
    for layer in sorted({shape[0] for shape in removed + added}):
        gone = sorted(shape for shape in removed.elements() if shape[0] == layer)
        new = sorted(shape for shape in added.elements() if shape[0] == layer)
        if len(gone) == 1 and len(new) == 1:
            before, after = gone[0], new[0]
            if all(after[high] - after[low] == before[high] - before[low] for low, high in ((1, 3), (2, 4))):
                shift = " ".join(um(after[index] - before[index]) for index in (1, 2))
                lines.append(f"{owner}: moved on {layer} from {box_text(before)} to {box_text(after)}, by {shift} um")
            else:
                lines.append(f"{owner}: changed on {layer} from {box_text(before)} to {box_text(after)}")
            continue
        lines += [f"{owner}: shape removed on {layer} {box_text(shape)}" for shape in gone]
        lines += [f"{owner}: shape added on {layer} {box_text(shape)}" for shape in new]
    return lines


def differences(reference, layout):
    lines = []
    for key in ("class", "origin", "size"):
        if reference[key] != layout[key]:
            shown = [value if key == "class" else (" x " if key == "size" else " ").join(map(um, value))
                     for value in (reference[key], layout[key])]
            lines.append(f"{key}: {shown[0]} in the reference, {shown[1]} in the LEF")
    names = set(reference["pins"]) | set(layout["pins"])
    for name in sorted(names, key=natural):
        if name not in layout["pins"]:
            lines.append(f"pin {name}: removed")
            continue
        if name not in reference["pins"]:
            lines.append(f"pin {name}: added")
            continue
        old, new = reference["pins"][name], layout["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                lines.append(f"pin {name}: {key} {old[key]} in the reference, {new[key]} in the LEF")
        old_shapes = [shape for port in old["ports"] for shape in port]
        new_shapes = [shape for port in new["ports"] for shape in port]
        moved = shape_differences(f"pin {name}", old_shapes, new_shapes)
        lines += moved
        if not moved and old["ports"] != new["ports"]:
            lines.append(f"pin {name}: the same shapes in other ports ({len(old['ports'])} in the reference, "
                         f"{len(new['ports'])} in the LEF)")
    lines += shape_differences("obs", reference["obs"], layout["obs"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="What the top sees of a block abstract LEF, listed or checked.")
    parser.add_argument("lef")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="FILE", help="write the listing of the LEF")
    mode.add_argument("--check", metavar="FILE", help="compare the LEF with a listing")
    parser.add_argument("--source", help="the LEF as the listing's heading names it; default its path")
    args = parser.parse_args()

    if args.write:
        try:
            abstract = read_lef(args.lef)
        except ShapeError as error:
            sys.exit(f"abstract shapes: {error}")
        heading = f"# Written by scripts/abstract_shapes.py --write from {args.source or args.lef}."
        with open(args.write, "w") as handle:
            handle.write("\n".join([heading] + listing(abstract)) + "\n")
        print(f"abstract shapes: {len(abstract['pins'])} pins written to {args.write}")
        return

    try:
        reference = read_listing(args.check)
        layout = read_lef(args.lef)
    except ShapeError as error:
        print(f"abstract check: FAIL, {error}")
        sys.exit(1)
    found = differences(reference, layout)
    for line in found:
        print(line)
    if found:
        print(f"abstract check: FAIL, {len(found)} differences")
        sys.exit(1)
    shapes = sum(len(port) for pin in layout["pins"].values() for port in pin["ports"]) + len(layout["obs"])
    print(f"abstract check: PASS, {len(layout['pins'])} pins, {shapes} shapes")


if __name__ == "__main__":
    main()
