export DESIGN_NAME = sar_checker
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# LEVEL
# sar_checker or sar_checker_m6: the level's memories, constraints, outline,
# pins, macro rows and rail stacks (flow/levels/LEVEL.mk).
LEVEL ?= sar_checker
include $(FLOW_DIR)/levels/$(LEVEL).mk
export MACRO_ROWS = $(LEVEL_MACRO_ROWS)
export RAIL_STACKS = $(LEVEL_RAIL_STACKS)
export RAIL_VIA_COLUMNS = $(LEVEL_RAIL_VIA_COLUMNS)
export PIN_POSITIONS = $(LEVEL_PIN_FILE)

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lanes4/sar_checker.v
export SDC_FILE = $(PROJECT_DIR)/$(LEVEL_FLOW_SDC)
# The stock flow unsets SDC_FILE after synthesis; the tree stage reads the
# constraints again under this name.
export CONSTRAINTS_SDC = $(PROJECT_DIR)/$(LEVEL_FLOW_SDC)

# LIBRARIES AND CORNERS
MEMORIES = $(LEVEL_MEMORIES)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/gds/$(memory).gds)
# The memories' Liberty gives the read-data pins a capacitance limit of
# 6.4e-14 in picofarads, which repair takes as no load at all and answers
# with a buffer on every read-data net. The layout reads copies made by
# Makefile.flow with the limit at 0.064 pF, the end of the pins' own delay
# tables; sign-off reads the kit's files.
MEMORY_VIEWS ?= $(PROJECT_DIR)/build/memory_views
export ADDITIONAL_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/$(memory)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/$(memory)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# Wire estimates and extraction take the technology LEF's via resistance,
# and estimates the sign-off's capacitance factor at each corner.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# FLOORPLAN
# Standard cells, scan flip-flops counted, plus macros over the core.
export FLOORPLAN_UTILIZATION ?= 0.53
# sar_checker keeps release 2.0's outline (doc/floorplan.rst); a level with
# none is sized from its netlist by the floorplan hook.
ifneq ($(LEVEL_DIE_AREA),)
export DIE_AREA = $(LEVEL_DIE_AREA)
export CORE_AREA = $(LEVEL_CORE_AREA)
endif
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# The macros are placed by script with halos of their own; the stock halo
# would block the channels that hold the outer macros' registers.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_channels.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/capture_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/after_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PINS
# The hook fixes every signal pin where the pin file puts it, so the pin
# placer after it finds no pin to place.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# PLACEMENT
# The derivative's last tracks of global-route overflow stood in gcells under
# strap pairs, whose rail via stacks it keeps; its band is spread further.
export PLACE_DENSITY = $(LEVEL_PLACE_DENSITY)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/operand_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_nets.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/placed_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/fence_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# CLOCK TREE
# The trunk and the builder's arguments come from the pre-tree hook. Timing
# is repaired after the port budgets are read again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The least lead of a memory's clock pin on its capture registers that the
# hook mends after the tree (the derivative's read path; unset for
# sar_checker).
export MEMORY_LEAD_MIN = $(LEVEL_MEMORY_LEAD_MIN)

# REPAIR
# Setup and hold are repaired after the tree and at global route, where the
# router's slack also weights the nets. Hold into the memories' inputs is
# repaired with margin.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# The layer reserves of the floorplan are set again for the router, and the
# stage's legalizations keep repair buffers in their fences.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
# GLOBAL_ROUTE_FITTED_RC = 1 has that hook give the stage's estimate the
# wire values fitted to the sign-off's extraction (flow/global_route_rc.tcl).
# Both levels set it.
export GLOBAL_ROUTE_FITTED_RC = $(LEVEL_GLOBAL_ROUTE_FITTED_RC)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
# GLOBAL_ROUTE_RECOVER_POWER (percent of paths) has that hook size cells down
# after the stage's repairs, keeping GLOBAL_ROUTE_RECOVER_MARGIN (ns) of setup
# slack (sar_checker; unset for the derivative).
export GLOBAL_ROUTE_RECOVER_POWER = $(LEVEL_GLOBAL_ROUTE_RECOVER_POWER)
export GLOBAL_ROUTE_RECOVER_MARGIN = $(LEVEL_GLOBAL_ROUTE_RECOVER_MARGIN)
# Hold is repaired once more on the extracted layout, to the same margin.
# The stock flow drops HOLD_SLACK_MARGIN before detailed routing.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# FINISH
# Decap cells break the kit's Metal1 rule M1.b, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_fences.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
