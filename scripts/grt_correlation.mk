# Included after Makefile.flow, scripts/checks.mk and scripts/ir_feed.mk,
# whose layout, library and grade settings it uses.

.PHONY: grt-correlation

# GLOBAL-ROUTE ESTIMATE AGAINST EXTRACTION
# The worst setup slack to every clk endpoint at the slow corner, once on
# the global routes as the stage estimates them and once on the final
# layout with the sign-off's SPEF, in the functional mode of GRADE, paired
# by endpoint (runs/grt_correlation.rst). GLOBAL_ROUTE_FITTED_RC=1 or 0
# overrides the level's choice of wire values for the estimate.
GLOBAL_ROUTE_FITTED_RC ?= $(LEVEL_GLOBAL_ROUTE_FITTED_RC)
GRT_CORRELATION_MODE = func$(call grade_suffix,$(GRADE))
GRT_CORRELATION_VALUES = $(if $(filter 1,$(GLOBAL_ROUTE_FITTED_RC)),fitted,platform)
GRT_CORRELATION_DIR = $(OWN_CHECKS)/grt_correlation/$(GRT_CORRELATION_MODE)_$(GRT_CORRELATION_VALUES)
GRT_CORRELATION_SPEF = build/signoff/$(notdir $(LEVEL_CONFIG))$(call grade_suffix,$(GRADE))/parasitics/slow_1p08V_125C.spef
# Both layouts come from one netlist, so every endpoint must pair.
GRT_CORRELATION_UNPAIRED = 0

# The stage's corners and Liberty, with the layout's copies of the memory
# views (flow/config.mk).
GRT_CORRELATION_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GRT_CORRELATION_LIBS_slow = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/$(memory)_slow_1p08V_125C.lib)
GRT_CORRELATION_LIBS_fast = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach memory,$(MEMORIES),$(MEMORY_VIEWS)/$(memory)_fast_1p32V_m55C.lib)
GRT_CORRELATION_VARS = CORNERS="slow fast" SLOW_LIB_FILES="$(GRT_CORRELATION_LIBS_slow)" \
  FAST_LIB_FILES="$(GRT_CORRELATION_LIBS_fast)" PLATFORM_DIR=$(GRT_CORRELATION_PLATFORM) \
  TECH_LEF=$(GRT_CORRELATION_PLATFORM)/lef/sg13g2_tech.lef LAYER_PARASITICS_FILE=flow/layer_rc.tcl \
  GLOBAL_ROUTE_FITTED_RC=$(GLOBAL_ROUTE_FITTED_RC) CORRELATION_FITTED_FILE=flow/global_route_rc.tcl \
  CORRELATION_SDC=constraints/$(GRT_CORRELATION_MODE).sdc CORRELATION_CORNER=slow CORRELATION_CLOCK=clk

# $(1) session name, $(2) database, $(3) SPEF or nothing for the estimate
grt_correlation_session = $(GRT_CORRELATION_VARS) CORRELATION_DB=$(2) CORRELATION_SPEF=$(3) \
  CORRELATION_OUT=$(GRT_CORRELATION_DIR)/$(1).tsv $(call layout_script,scripts/grt_correlation.tcl) \
  > $(GRT_CORRELATION_DIR)/$(1).log 2>&1 \
  || (grep -m1 "^grt correlation:" $(GRT_CORRELATION_DIR)/$(1).log || tail -5 $(GRT_CORRELATION_DIR)/$(1).log; false)

# A SPEF older than the final layout was extracted from another one. A
# report cut short by a failure is removed, so that no stale one is read.
grt-correlation: $(FLOW_RESULTS)/5_1_grt.odb $(FINAL_RESULTS)/6_final.odb $(GRT_CORRELATION_SPEF) \
  $(GRT_CORRELATION_LIBS_slow) $(GRT_CORRELATION_LIBS_fast)
	test $(GRT_CORRELATION_SPEF) -nt $(FINAL_RESULTS)/6_final.odb \
	  || (echo "grt correlation: $(GRT_CORRELATION_SPEF) is older than the final layout"; false)
	rm -rf $(GRT_CORRELATION_DIR) && mkdir -p $(GRT_CORRELATION_DIR)
	$(call grt_correlation_session,estimate,$(FLOW_RESULTS)/5_1_grt.odb,)
	$(call grt_correlation_session,extracted,$(FINAL_RESULTS)/6_final.odb,$(GRT_CORRELATION_SPEF))
	python3 scripts/grt_correlation.py $(GRT_CORRELATION_DIR)/estimate.tsv $(GRT_CORRELATION_DIR)/extracted.tsv \
	  --unpaired $(GRT_CORRELATION_UNPAIRED) > $(GRT_CORRELATION_DIR)/correlation.txt \
	  || (cat $(GRT_CORRELATION_DIR)/correlation.txt; rm -f $(GRT_CORRELATION_DIR)/correlation.txt; false)
	cat $(GRT_CORRELATION_DIR)/correlation.txt
