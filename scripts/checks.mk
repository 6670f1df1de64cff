# Included after Makefile.flow, whose layout, library and simulator settings
# these checks use.

OWN_CHECKS = $(LEVEL_OWN_CHECKS)
SIGNOFF_OUT ?= build/signoff/$(notdir $(LEVEL_CONFIG))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: memory-pins-check
.PHONY: own-checks clock-tree-check clock-slew-check routed-stage-fill outline-check xprop-check scan-check \
  topmetal2-check spare-check spare-reach spares-count worst-paths view-files-check abstract-check \
  rail-stacks-check rail-stacks-placed-check

# Run with -k, so that every check reports, and with at most -j4, since each
# timing session takes two threads. A check that the level lists as open runs
# on its own in make signoff instead.
own-checks: $(filter-out $(LEVEL_OPEN_CHECKS),clock-tree-check clock-slew-check routed-stage-fill outline-check \
  xprop-check scan-check topmetal2-check spare-check spare-reach spares-count abstract-check rail-stacks-check \
  $(LEVEL_EXTRA_CHECKS))

# ROUTED TIMING
# One session for each mode and corner, as the sign-off command times them.
# The 150 MHz grade's modes carry its suffix (func_150). Its extracted
# parasitics are used where they are newer than the layout, otherwise the
# router's own.
CHECK_MODES = func shift capture
GRADE_MODES = $(if $(filter 150,$(GRADES)),func_150 capture_150)
CHECK_CORNERS = slow typ fast
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
session_corner = $(lastword $(subst _, ,$(1)))
session_mode = $(patsubst %_$(call session_corner,$(1)),%,$(1))
signoff_spef = $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
corner_spef = $(or $(shell test $(call signoff_spef,$(1)) -nt $(FINAL_RESULTS)/6_final.def \
  && echo $(call signoff_spef,$(1))),$(FINAL_RESULTS)/6_final.spef)
timing_tables = $(foreach mode,$(1),$(foreach corner,$(2),$(OWN_CHECKS)/timing/$(mode)_$(corner)/done))

# Another layout or other parasitics send every session round again.
$(OWN_CHECKS)/timing/inputs: FORCE
	mkdir -p $(@D)
	echo $(FINAL_RESULTS) $(foreach corner,$(CHECK_CORNERS),$(call corner_spef,$(corner))) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.SECONDEXPANSION:
$(OWN_CHECKS)/timing/%/done: $(FINAL_RESULTS)/6_final.def $$(call corner_spef,$$(call session_corner,$$*)) \
  $(OWN_CHECKS)/timing/inputs scripts/routed_timing.tcl $(wildcard constraints/*.sdc)
	rm -rf $(@D) && mkdir -p $(@D)
	TIMING_LEFS="$(FLOW_LEFS)" TIMING_DEF=$(FINAL_RESULTS)/6_final.def \
	  TIMING_LIBERTY="$(addprefix $(PLATFORM_LIB)/,$(CORNER_LIBS_$(call session_corner,$*)))" \
	  TIMING_SPEF=$(call corner_spef,$(call session_corner,$*)) TIMING_SDC=constraints/$(call session_mode,$*).sdc \
	  TIMING_OUT=$(@D) TIMING_ENDPOINTS=$(if $(filter func_slow func_150_slow,$*),max,$(if $(filter func_fast,$*),min,0)) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/routed_timing.tcl > $(@D)/timing.log 2>&1 \
	  || (grep -m1 "^routed timing:" $(@D)/timing.log || tail -5 $(@D)/timing.log; false)
	touch $@

clock-tree-check: $(call timing_tables,$(CHECK_MODES),slow)
	python3 scripts/check_clock_tree.py $(OWN_CHECKS)/timing --corner slow --modes $(CHECK_MODES)

clock-slew-check: $(call timing_tables,$(CHECK_MODES),$(CHECK_CORNERS))
	python3 scripts/check_clock_slew.py $(OWN_CHECKS)/timing --modes $(CHECK_MODES) --corners $(CHECK_CORNERS)

# At each grade's period, from the functional mode of that grade.
routed-stage-fill: $(call timing_tables,$(foreach grade,$(GRADES),func$(call grade_suffix,$(grade))),slow)
	status=0; \
	$(foreach grade,$(GRADES),python3 scripts/check_routed_stage_fill.py \
	  $(OWN_CHECKS)/timing/func$(call grade_suffix,$(grade))_slow --period $(call grade_period,$(grade)) \
	  --record $(OWN_CHECKS)/routed_stage_fill$(call grade_suffix,$(grade)).csv || status=1;) \
	exit $$status

# HAND-OFF VIEWS
# The views as an integrator reads them: the abstract against the routed
# layout and the pin order, each Liberty view against the block's own port
# timing at its corner and at each grade's clock period, and each mode's
# written constraints against their sources. The written constraints keep
# the port reference registers chosen at the slow corner, so they are
# compared there.
view-files-check: view-files
	python3 scripts/check_views.py lef --views $(VIEWS) --name $(LEVEL_VIEW) --def $(FINAL_RESULTS)/6_final.def \
	  --cell-lef $(filter-out %_tech.lef,$(FLOW_LEFS))
	$(foreach corner,slow typ fast,python3 scripts/check_views.py timing --views $(VIEWS) --name $(LEVEL_VIEW) --corner $(corner) \
	  --liberty $(addprefix $(PLATFORM_LIB)/,$(CORNER_LIBS_$(corner))) --grades $(VIEW_GRADES) \
	  --work $(OWN_CHECKS)/views/timing_$(corner) && ) true
	python3 scripts/check_views.py sdc --views $(VIEWS) --name $(LEVEL_VIEW) --corner slow --modes $(VIEW_MODES) \
	  --liberty $(addprefix $(PLATFORM_LIB)/,$(CORNER_LIBS_slow)) --work $(OWN_CHECKS)/views/sdc

# The abstract against the level's drop-in base (release 2.0's for
# sar_checker, release 3.0's for the derivative): the die, every pin's shapes
# with the supply straps, and the obstructions must be exactly as they were,
# so that the block drops into the top level in the base's place.
ABSTRACT_REFERENCE = $(LEVEL_ABSTRACT)

abstract-check: $(VIEW).lef
	python3 scripts/abstract_shapes.py $(VIEW).lef --check $(ABSTRACT_REFERENCE)

# WORST PATHS
# The five worst setup paths of each mode at the slow corner and hold paths
# at the fast corner, for the sign-off record.
worst-paths: $(call timing_tables,$(CHECK_MODES) $(GRADE_MODES),slow fast)
	python3 scripts/worst_paths.py $(OWN_CHECKS)/timing --modes $(CHECK_MODES) $(GRADE_MODES) | tee $(OWN_CHECKS)/worst_paths.txt

# OUTLINE
outline-check:
	python3 scripts/check_outline.py $(FLOW_RESULTS)/2_1_floorplan.def $(FINAL_RESULTS)/6_final.def --lef $(FLOW_LEFS)

# FOUR-STATE SIMULATION
# The final netlist and the RTL start from X, with both resets asserted
# together and each released at its minimum length (rst_n 6 clk cycles,
# s_axi_aresetn 4), in either phase of axi_clk_en.
XPROP_BENCH = tb/xprop/sar_checker_xprop_tb.sv
XPROP_RUNS = netlist_0 netlist_1 rtl_0 rtl_1

xprop-check:
	rm -rf $(OWN_CHECKS)/xprop && mkdir -p $(OWN_CHECKS)/xprop
	status=0; for run in $(XPROP_RUNS); do \
	  case $$run in \
	    netlist_*) $(call simulate_netlist,sar_checker_xprop_tb,$(FINAL_RESULTS)/6_final.v $(XPROP_BENCH) +phase=$${run#*_},$(OWN_CHECKS)/xprop/$$run.log) ;; \
	    rtl_*) $(call simulate,sar_checker_xprop_tb,$(RTL_FILES) $(XPROP_BENCH) +phase=$${run#*_},$(OWN_CHECKS)/xprop/$$run.log) ;; \
	  esac; \
	  if tail -1 $(OWN_CHECKS)/xprop/$$run.log | grep -qx "BENCH PASS"; then echo "$$run: PASS"; \
	  else echo "$$run: FAIL"; grep -E "^(MISS|BENCH)" $(OWN_CHECKS)/xprop/$$run.log | head -5; \
	    grep " unknown in " $(OWN_CHECKS)/xprop/$$run.log | grep -v " in 0 cycles"; status=1; fi; \
	done; exit $$status

# SCAN SHIFT
# Each chain's length is counted back from scan_out[i] through the SCD pins
# of the final netlist, and the bench must see every bit come out exactly
# that many shift cycles later. The count also lists the places where a
# chain passes between clk and axi_clk registers.
SCAN_BENCH = tb/scan/sar_checker_scan_tb.sv

scan-check:
	rm -rf $(OWN_CHECKS)/scan && mkdir -p $(OWN_CHECKS)/scan
	python3 scripts/scan_chains.py $(FINAL_RESULTS)/6_final.v --lef $(FLOW_LEFS) --plusargs $(OWN_CHECKS)/scan/chains.f \
	  > $(OWN_CHECKS)/scan/chains.log 2>&1 || (grep -v ": position" $(OWN_CHECKS)/scan/chains.log; false)
	grep -E "^(chain|SCE:)|scan flip-flops" $(OWN_CHECKS)/scan/chains.log
	$(call simulate_netlist,sar_checker_scan_tb,$(FINAL_RESULTS)/6_final.v $(SCAN_BENCH) -f $(OWN_CHECKS)/scan/chains.f,$(OWN_CHECKS)/scan/run.log) \
	  || (grep -E "^(MISS|chain|trip|BENCH)" $(OWN_CHECKS)/scan/run.log || tail -5 $(OWN_CHECKS)/scan/run.log; false)
	grep -E "^(chain|trip)" $(OWN_CHECKS)/scan/run.log
	tail -1 $(OWN_CHECKS)/scan/run.log | grep -qx "BENCH PASS"

# SPARE CELLS
# Every group whole, a free spare's inputs on its own tie cells and its
# output open, and the spares in use counted. The reach check measures each
# register's distance to a group that is still wholly free.
spare-check:
	python3 scripts/check_spares.py $(FINAL_RESULTS)/6_final.def --lef $(FLOW_LEFS)

spare-reach:
	python3 scripts/check_spares.py $(FINAL_RESULTS)/6_final.def --lef $(FLOW_LEFS) --reach

# The groups that the reach needs, counted at the reach and at the spare
# stage's planning reach, against those in the layout. A table cut short by
# a failure is removed, so that no stale count is read.
SPARES_PLAN_UM = 130

spares-count:
	mkdir -p $(OWN_CHECKS)
	python3 scripts/spares_count.py $(FINAL_RESULTS)/6_final.def --lef $(FLOW_LEFS) --plan $(SPARES_PLAN_UM) \
	  > $(OWN_CHECKS)/spares_count.txt || (rm -f $(OWN_CHECKS)/spares_count.txt; false)
	cat $(OWN_CHECKS)/spares_count.txt

# TOPMETAL2 SPACING
# The self-test writes the rule's edge cases into build and must see each
# judged as the rule says before the layout is checked.
topmetal2-check:
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py --self-test $(OWN_CHECKS)/topmetal2
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FINAL_RESULTS)/6_final.gds

# RAIL VIA STACKS
# Every crossing of a Metal1 rail with a TopMetal1 strap of its net must
# carry a stack up to the strap, LEVEL_RAIL_VIA_COLUMNS cuts wide.
RAIL_STACK_ARGS = --columns $(LEVEL_RAIL_VIA_COLUMNS) --lef $(FLOW_LEFS)
RAIL_STACK_FAULT = $(OWN_CHECKS)/rail_stacks/3_place_one_removed.def

rail-stacks-check:
	python3 scripts/check_rail_stacks.py $(FINAL_RESULTS)/6_final.def $(RAIL_STACK_ARGS)

# The placed layout, for CI. The check must first fail on a copy with the
# stack nearest the middle of the die removed, and name exactly that place.
rail-stacks-placed-check:
	mkdir -p $(OWN_CHECKS)/rail_stacks
	cp $(FLOW_RESULTS)/3_place.def $(RAIL_STACK_FAULT)
	python3 tests/faults/remove_rail_stack.py $(RAIL_STACK_FAULT) > $(OWN_CHECKS)/rail_stacks/removed.txt
	cat $(OWN_CHECKS)/rail_stacks/removed.txt
	! python3 scripts/check_rail_stacks.py $(RAIL_STACK_FAULT) $(RAIL_STACK_ARGS) > $(OWN_CHECKS)/rail_stacks/fault.log
	rm $(RAIL_STACK_FAULT)
	sed -n 's/^removed the stack at \(([^)]*)\) on \(\S*\):.*/\2 missing 1: \1/p' $(OWN_CHECKS)/rail_stacks/removed.txt \
	  > $(OWN_CHECKS)/rail_stacks/expected.txt
	test -s $(OWN_CHECKS)/rail_stacks/expected.txt
	grep -xFf $(OWN_CHECKS)/rail_stacks/expected.txt $(OWN_CHECKS)/rail_stacks/fault.log
	grep -x "FAIL 1 of [0-9]* crossings have no full stack" $(OWN_CHECKS)/rail_stacks/fault.log
	python3 scripts/check_rail_stacks.py $(FLOW_RESULTS)/3_place.def $(RAIL_STACK_ARGS)

# MEMORY PINS
# Hold at every memory input at the fast corner at least 0.075 ns, and each
# read-data output on a net of its own to its capture register (the
# derivative's checks; flow/levels/LEVEL.mk).
MEMORY_HOLD_TABLE ?= $(OWN_CHECKS)/timing/func_fast/memory_inputs.tsv
memory-pins-check: $(call timing_tables,func,fast)
	python3 scripts/check_memory_pins.py $(FINAL_RESULTS)/6_final.def --lef $(FLOW_LEFS) --hold $(MEMORY_HOLD_TABLE) \
	  --memories $(LEVEL_MEMORY_COUNT)

# MEMORY INPUTS
# The worst hold path into each memory at the fast corner and setup at the
# slow corner at the 150 MHz grade, in functional mode, for the record.
.PHONY: memory-inputs-table
MEMORY_SETUP_MODE = func$(call grade_suffix,$(firstword $(GRADES)))
memory-inputs-table: $(call timing_tables,func,fast) $(call timing_tables,$(MEMORY_SETUP_MODE),slow)
	awk -F'\t' 'FNR == 1 { next } NR == FNR { hold[$$1] = $$2 "\t" $$3; next } \
	  { split(hold[$$1], fast, "\t"); printf "%-20s %9s  %-36s %9s  %s\n", $$1, fast[1], fast[2], $$4, $$5 }' \
	  $(OWN_CHECKS)/timing/func_fast/memory_inputs.tsv $(OWN_CHECKS)/timing/$(MEMORY_SETUP_MODE)_slow/memory_inputs.tsv
