#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

# DEF orientations as (x, y) -> (x', y') about the pin's placement point;
# FW is OpenDB's MXR90 and FE its MYR90
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}
SKIPPED_OPTIONS = {
    "NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PROPERTY",
}


class DefError(Exception):
    pass


def fail(message):
    sys.exit(f"pin file: {message}")


def integer(token, what):
    if not re.fullmatch(r"-?\d+", token):
        raise DefError(f"{what}: '{token}' is not a whole number of database units")
    return int(token)


def point(tokens, index, what):
    if len(tokens) < index + 4 or tokens[index:index + 4][0::3] != ["(", ")"]:
        raise DefError(f"{what}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return integer(tokens[index + 1], what), integer(tokens[index + 2], what)


def read_pin(tokens):
    """One pin statement, '- NAME ... ;' without the ';', as a dict."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"a pin statement starts with '{' '.join(tokens[:3])}'")
    name = tokens[1]
    pin = {"name": name, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {name}: expected '+' at '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        arguments = []
        while index < len(tokens) and tokens[index] != "+":
            arguments.append(tokens[index])
            index += 1
        if keyword == "USE":
            if len(arguments) != 1:
                raise DefError(f"pin {name}: USE needs one value")
            pin["use"] = arguments[0]
        elif keyword in SKIPPED_OPTIONS:
            pass
        elif keyword == "PORT":
            if arguments:
                raise DefError(f"pin {name}: PORT takes no arguments")
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "PLACED", "FIXED", "COVER", "POLYGON", "VIA"):
            # A pin written without PORT has one port
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                rest = arguments[1:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                if not arguments or len(rest) != 8:
                    raise DefError(f"pin {name}: LAYER needs a layer and two points")
                (x0, y0), (x1, y1) = point(rest, 0, f"pin {name}"), point(rest, 4, f"pin {name}")
                port["shapes"].append((arguments[0], x0, y0, x1, y1))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if len(arguments) != 5:
                    raise DefError(f"pin {name}: {keyword} needs a point and an orientation")
                x, y = point(arguments, 0, f"pin {name}")
                if arguments[4] not in ORIENTATIONS:
                    raise DefError(f"pin {name}: unknown orientation {arguments[4]}")
                port["place"] = (x, y, arguments[4])
            else:
                port["shapes"].append((keyword, None))
        else:
            raise DefError(f"pin {name}: unknown option '{keyword}'")
    return pin


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;\s*$(.*?)^END\s+PINS\s*$", text, re.M | re.S)
    if not units or not die or not section:
        missing = [name for name, found in (("UNITS", units), ("DIEAREA with two corners", die),
                                            ("PINS section", section)) if not found]
        fail(f"{path} has no {', no '.join(missing)}")
    body = re.sub(r"#[^\n]*", "", section.group(2))
    statements = [statement.split() for statement in body.split(";")]
    if statements and not statements[-1]:
        statements.pop()
    try:
        pins = [read_pin(tokens) for tokens in statements]
    except DefError as error:
        fail(f"{path}: {error}")
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins and the section holds {len(pins)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def absolute_shape(pin):
    """The one rectangle of a signal pin, in database units on the die."""
    name = pin["name"]
    if not pin["ports"]:
        fail(f"signal pin {name} has no shape and no place")
    if len(pin["ports"]) != 1:
        fail(f"signal pin {name} has {len(pin['ports'])} ports, and the pin file takes one")
    port = pin["ports"][0]
    if len(port["shapes"]) != 1 or port["shapes"][0][1] is None:
        fail(f"signal pin {name} has {len(port['shapes'])} shapes or a shape that is not a rectangle")
    if port["place"] is None:
        fail(f"signal pin {name} is not placed")
    layer, x0, y0, x1, y1 = port["shapes"][0]
    x, y, orientation = port["place"]
    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
    xs = sorted(x + cx for cx, _ in corners)
    ys = sorted(y + cy for _, cy in corners)
    if xs[0] == xs[1] or ys[0] == ys[1]:
        fail(f"signal pin {name} has an empty rectangle")
    return layer, xs[0], ys[0], xs[1], ys[1]


def decimals(units):
    """Digits after the point that show every database unit exactly."""
    step = (Decimal(1) / Decimal(units)).normalize()
    if step * units != 1 or -step.as_tuple().exponent > 6:
        fail(f"{units} database units a micron do not give exact decimals")
    return max(0, -step.as_tuple().exponent)


def microns(value, units):
    return f"{Decimal(value) / Decimal(units):.{decimals(units)}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a DEF as the pin file of flow/pins.tcl.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--source", help="the DEF as the heading names it; default its path")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    signal_pins = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    if not signal_pins:
        fail(f"{args.def_file} has no signal pin")
    rows = []
    for pin in sorted(signal_pins, key=lambda pin: natural(pin["name"])):
        layer, *box = absolute_shape(pin)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"signal pin {pin['name']} lies outside the die")
        rows.append([pin["name"], layer] + [microns(value, units) for value in box])

    source = args.source or args.def_file
    lines = [
        f"# Generated by scripts/pin_file.py from {source}.",
        "# Do not edit by hand. Regenerate it with the script.",
        "# Lines: die x_min y_min x_max y_max, and pin name layer x_min y_min x_max y_max, in um",
        "die " + " ".join(microns(value, units) for value in die),
    ]
    lines += ["pin %-20s %-9s %9s %9s %9s %9s" % tuple(row) for row in rows]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin file: {len(rows)} signal pins of {len(pins)} written to {args.out}")


if __name__ == "__main__":
    main()
