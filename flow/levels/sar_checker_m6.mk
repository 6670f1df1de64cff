# LEVEL sar_checker_m6
# The six-memory derivative (revision 3.1): one 512x64 memory for each channel's
# coefficients and the four 64x64 memories in side columns, in an outline of
# its own at 53% and 1.4:1, with pins placed by interface, built and signed
# off at the specification's 137.5 MHz alone.

# PROJECT
LEVEL_DESIGN = design_m6.json
LEVEL_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LEVEL_DESIGN)'))['files']))")
LEVEL_SYNTH_DIR = build/synth/m6
LEVEL_FLOW_WORK = build/flow_m6
LEVEL_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LEVEL_GRADES = 137.5
LEVEL_VIEW = sar_checker_m6
LEVEL_CONFIG = signoff/sar_checker_m6
LEVEL_SUFFIX = _m6
LEVEL_DIGEST = eco/release_3.1_m6.sha256
LEVEL_ABSTRACT = eco/abstract_m6_3.0.txt
LEVEL_OWN_CHECKS = build/own_checks_m6
LEVEL_OPEN_CHECKS =

# LAYOUT
# Release 3.0's die, core and pins, so that revision 3.1 drops into a top
# built for it.
LEVEL_FLOW_SDC = constraints/flow_m6.sdc
LEVEL_DIE_AREA = 0 0 1640.64 1171.80
LEVEL_CORE_AREA = 11.04 7.56 1629.60 1164.24
LEVEL_PIN_FILE = pin_positions_m6.txt
LEVEL_MACRO_ROWS = columns
LEVEL_RAIL_STACKS = all
LEVEL_GLOBAL_ROUTE_FITTED_RC = 1
LEVEL_MEMORY_COUNT = 6
LEVEL_EXTRA_CHECKS = memory-pins-check
LEVEL_COPY_REASONS = scripts/copy_reasons_m6.csv
LEVEL_DISTANCE_REASONS = scripts/copy_distance_reasons_m6.csv
LEVEL_MEMORY_LEAD_MIN = 0.25
LEVEL_PLACE_DENSITY = 0.49
LEVEL_RAIL_VIA_COLUMNS = 2
LEVEL_GLOBAL_ROUTE_RECOVER_POWER =
LEVEL_GLOBAL_ROUTE_RECOVER_MARGIN =
# Timing views with each gate input timed on its own.
LEVEL_VIEW_SETTINGS = tools/timing_view.tcl
