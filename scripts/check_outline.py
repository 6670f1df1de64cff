#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import (ASPECT, ASPECT_TOLERANCE, DIE_ASPECT_TOLERANCE, UTILIZATION, UTILIZATION_TOLERANCE,
                             read_def, read_lef)

PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")


def core_of(rows, row_height):
    """Core box from the rows, which the floorplan lays over the whole core."""
    if not rows:
        sys.exit("outline: the DEF has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def", help="DEF of the first floorplan step, with its rows whole")
    parser.add_argument("final_def", help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    faults = []

    # FLOORPLAN
    # Utilization as the floorplan counts it: every cell of the netlist, scan
    # flip-flops in place, and the macros, over the core.
    die, rows, components, _, _, _, _ = read_def(args.floorplan_def)
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    if unknown:
        sys.exit("outline: no LEF for %s" % ", ".join(unknown))
    row_height = min(sizes[c[0]][1] for c in components.values() if c[0].startswith("sg13g2_"))
    core = core_of(rows, row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values())
    utilization = area / (core_width * core_height)
    print("floorplan: core %.2f x %.2f um, utilization %.1f%% (%.0f um2 of cells and macros)"
          % (core_width, core_height, 100 * utilization, area))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append("utilization at the floorplan %.1f%% is not %.0f%%" % (100 * utilization, 100 * UTILIZATION))

    # FINAL LAYOUT
    # The outline must be the floorplan's. Rows are cut back under the macros
    # and in the gaps by then, so they only have to stay inside its core.
    final_die, final_rows, final_components, _, _, _, _ = read_def(args.final_def)
    die_width, die_height = final_die[2] - final_die[0], final_die[3] - final_die[1]
    print("final layout: die %.2f x %.2f um, %.0f um2 (%.4f mm2), aspect %.4f, core aspect %.3f"
          % (die_width, die_height, die_width * die_height, die_width * die_height / 1e6, die_width / die_height,
             core_width / core_height))
    if abs(die_width / die_height - ASPECT) > DIE_ASPECT_TOLERANCE:
        faults.append("die aspect %.4f is not %.1f:1 within %.3f" % (die_width / die_height, ASPECT,
                                                                   DIE_ASPECT_TOLERANCE))
    if abs(core_width / core_height / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append("core aspect %.3f is not %.1f:1" % (core_width / core_height, ASPECT))
    if any(abs(a - b) > 0.001 for a, b in zip(die, final_die)):
        faults.append("the final die %s differs from the floorplan's %s" % (final_die, die))
    final_core = core_of(final_rows, row_height)
    if (final_core[0] < core[0] - 0.001 or final_core[1] < core[1] - 0.001 or final_core[2] > core[2] + 0.001
            or final_core[3] > core[3] + 0.001):
        faults.append("the final rows reach out of the floorplan's core")

    # For the record: what the final layout holds, fill and antenna cells aside.
    unknown = sorted({c[0] for c in final_components.values() if c[0] not in sizes})
    if unknown:
        sys.exit("outline: no LEF for %s" % ", ".join(unknown))
    final_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in final_components.values()
                     if not c[0].startswith(PHYSICAL_ONLY))
    print("final layout: %.0f um2 of cells and macros, %.1f%% of the floorplan's core"
          % (final_area, 100 * final_area / (core_width * core_height)))

    for fault in faults:
        print("FAIL " + fault)
    print("outline check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
