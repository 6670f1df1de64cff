# LEVEL sar_checker
# The released block (revision 2.4): four 256x64 and four 64x64 memories, in
# release 2.0's outline with its fixed pins, built at the 150 MHz grade's
# period and signed off at 150 and 137.5 MHz. Every rail via stack is kept,
# two cuts wide, and the global route's estimate takes the fitted wire
# values.

# PROJECT
LEVEL_DESIGN = design.json
LEVEL_RTL_FILES = $(wildcard $(RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
LEVEL_SYNTH_DIR = build/synth/lanes4
LEVEL_FLOW_WORK = build/flow
LEVEL_MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LEVEL_GRADES = 150 137.5
LEVEL_VIEW = sar_checker
LEVEL_CONFIG = signoff/sar_checker
LEVEL_SUFFIX =
LEVEL_DIGEST = eco/release_2.4.sha256
LEVEL_ABSTRACT = eco/abstract_2.0.txt
LEVEL_OWN_CHECKS = build/own_checks
# Own checks that signoff/pending lists as open, run and reported apart.
LEVEL_OPEN_CHECKS = spare-reach

# LAYOUT
LEVEL_FLOW_SDC = constraints/flow.sdc
LEVEL_DIE_AREA = 0 0 1709.76 1220.94
LEVEL_CORE_AREA = 10.08 7.56 1699.68 1213.38
LEVEL_PIN_FILE = pin_positions.txt
LEVEL_MACRO_ROWS = stacks
LEVEL_RAIL_STACKS = all
LEVEL_GLOBAL_ROUTE_FITTED_RC = 1
LEVEL_MEMORY_COUNT = 8
LEVEL_EXTRA_CHECKS = memory-pins-check
LEVEL_COPY_REASONS = scripts/copy_reasons.csv
LEVEL_DISTANCE_REASONS = scripts/copy_distance_reasons.csv
LEVEL_MEMORY_LEAD_MIN =
LEVEL_PLACE_DENSITY = 0.52
LEVEL_RAIL_VIA_COLUMNS = 2
LEVEL_GLOBAL_ROUTE_RECOVER_POWER = 100
LEVEL_GLOBAL_ROUTE_RECOVER_MARGIN = 0.1
# Timing views with each gate input timed on its own.
LEVEL_VIEW_SETTINGS = tools/timing_view.tcl
