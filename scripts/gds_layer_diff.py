#!/usr/bin/env python3
"""List the layers whose shapes differ between two GDS files of one block.

The top cell's own shapes are compared layer by layer, and its instances by
cell and placement. An instance found in one file only counts against every
layer of its cell, and a cell of the same name whose contents differ counts
against the layers where they differ.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    return names


def top_cell(layout):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit("expected one top cell, found %d" % len(tops))
    return tops[0]


def instances(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())
        placed[key] = placed.get(key, 0) + 1
    return placed


def cell_layers(layout, cell_index):
    layers = set()
    for index in layout.layer_indexes():
        if not layout.cell(cell_index).bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add("%d/%d" % (info.layer, info.datatype))
    return layers


def own_region(cell, index):
    region = db.Region()
    region.insert(cell.shapes(index))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--supply-defs", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="DEFs whose supply nets (SPECIALNETS) must be equal")
    args = parser.parse_args()

    names = layer_names(args.layers) if args.layers else {}
    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    top_before, top_after = top_cell(before), top_cell(after)
    changed = {}

    # OWN SHAPES OF THE TOP CELL
    keys = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault("%d/%d" % (info.layer, info.datatype), {})[id(layout)] = index
    for key, indexes in sorted(keys.items()):
        region_before = own_region(top_before, indexes[id(before)]) if id(before) in indexes else db.Region()
        region_after = own_region(top_after, indexes[id(after)]) if id(after) in indexes else db.Region()
        difference = region_before ^ region_after
        if not difference.is_empty():
            changed.setdefault(key, []).append("top-cell shapes: %.3f um2 differ" % (difference.area() * before.dbu ** 2))

    # INSTANCES OF THE TOP CELL
    placed_before, placed_after = instances(before, top_before), instances(after, top_after)
    moved = set(placed_before.items()) ^ set(placed_after.items())
    cells_moved = {}
    for (name, _, _), _ in moved:
        cells_moved[name] = cells_moved.get(name, 0) + 1
    for name, count in sorted(cells_moved.items()):
        layout = after if after.cell_by_name(name) is not None else before
        for key in cell_layers(layout, layout.cell_by_name(name)):
            changed.setdefault(key, []).append("%d placements of %s" % (count, name))

    # CELLS OF THE SAME NAME
    for cell in before.each_cell():
        if cell.cell_index() == top_before.cell_index() or after.cell_by_name(cell.name) is None:
            continue
        other = after.cell(after.cell_by_name(cell.name))
        for index in before.layer_indexes():
            info = before.get_info(index)
            other_index = after.find_layer(info)
            if other_index is None:
                continue
            if not (own_region(cell, index) ^ own_region(other, other_index)).is_empty():
                changed.setdefault("%d/%d" % (info.layer, info.datatype), []).append("cell %s" % cell.name)

    for key in sorted(changed, key=lambda k: tuple(int(v) for v in k.split("/"))):
        print("%-8s %-22s %s" % (key, names.get(key, "?"), "; ".join(changed[key][:4])))
    print("layers with changed shapes: %d (%s)" % (len(changed), ", ".join(
        names.get(key, key) for key in sorted(changed, key=lambda k: tuple(int(v) for v in k.split("/"))))))

    # SUPPLY NETS
    if args.supply_defs:
        sections = []
        for path in args.supply_defs:
            match = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", open(path).read(), re.S | re.M)
            if match is None:
                sys.exit("no SPECIALNETS section in %s" % path)
            sections.append(match.group(0))
        if sections[0] != sections[1]:
            print("supply nets: CHANGED")
            return 1
        print("supply nets: unchanged (%d lines)" % sections[0].count("\n"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
