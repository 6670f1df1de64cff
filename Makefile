# Tomahawk-SCC SAR cross-checker: build, checks and hand-off views.

.DEFAULT_GOAL := all

include Makefile.flow
include scripts/checks.mk
include scripts/ir_feed.mk
include scripts/power.mk
include scripts/grt_correlation.mk

SIGNOFF_CONFIG = $(call grade_config,137.5)
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all test level-test bench early model-check cases-check grade-design grade-design-check copies-check \
  fault-bench clear-bench signoff level-signoff clean

# HAND-OFF VIEWS
all: views

# CHECKS RUN ON EVERY LANDING
# The model, the cases, the grades and the copies of the top once; the bench,
# the fault bench and the flow through placement for each level.
test: model-check cases-check grade-design-check copies-check
	$(foreach level,$(LEVELS),$(MAKE) level-test LEVEL=$(level) &&) true

level-test: bench fault-bench $(if $(filter sar_checker_m6,$(LEVEL)),clear-bench) flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench$(LEVEL_SUFFIX)

# The lock and each grade's constraints, on the placed layout.
early: place
	$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) --early $(PLACED_DEF) \
	  --out build/signoff_early$(LEVEL_SUFFIX)$(call grade_suffix,$(grade)) &&) true

# One channel's point counter is forced stuck or upset, and each fault must
# end in a sequence trip.
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LEVEL_DESIGN)'))['files']))")
FAULT_BENCH_DIR = build/fault_bench$(LEVEL_SUFFIX)
fault-bench:
	mkdir -p $(FAULT_BENCH_DIR)
	$(call simulate,sar_checker_fault_tb,$(DESIGN_FILES) tb/fault/sar_checker_fault_tb.sv,$(FAULT_BENCH_DIR)/run.log) \
	  || (tail -20 $(FAULT_BENCH_DIR)/run.log; false)
	tail -1 $(FAULT_BENCH_DIR)/run.log | grep -qx "BENCH PASS"

# THE DERIVATIVE'S CLEAR
# The clear bench must pass on the derivative's RTL and fail on
# sar_checker's, whose clear is 256 words long.
CLEAR_BENCH = tests/m6/sar_checker_clear_tb.sv
CLEAR_BENCH_DIR = build/clear_bench
BASE_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
clear-bench: MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
clear-bench:
	mkdir -p $(CLEAR_BENCH_DIR)
	$(call simulate,sar_checker_clear_tb,$(DESIGN_FILES) $(CLEAR_BENCH),$(CLEAR_BENCH_DIR)/m6.log) \
	  || (tail -20 $(CLEAR_BENCH_DIR)/m6.log; false)
	tail -1 $(CLEAR_BENCH_DIR)/m6.log | grep -qx "BENCH PASS"
	$(call simulate,sar_checker_clear_tb,$(BASE_DESIGN_FILES) $(CLEAR_BENCH),$(CLEAR_BENCH_DIR)/clear_256.log) || true
	grep -E "^(MISS|BENCH)" $(CLEAR_BENCH_DIR)/clear_256.log | head -5
	tail -1 $(CLEAR_BENCH_DIR)/clear_256.log | grep -q "^BENCH FAIL"

# FULL SIGN-OFF
# Each level is rebuilt to GDS and its abstract written (a fault of the
# sign-off damages it), then judged by the sign-off command and by the
# project's own checks of what the command does not measure, at each of its
# speed grades (signoff/sar_checker_150.toml and signoff/sar_checker.toml;
# signoff/sar_checker_m6.toml), and an empty change is run through the ECO
# stage. A failure of any fails the
# target, after all have run. A check of the project's own that
# signoff/pending lists by its target name is run and reported as open.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
OPEN_CHECKS = $(LEVEL_OPEN_CHECKS)

signoff:
	status=0; \
	$(foreach level,$(LEVELS),$(MAKE) level-signoff LEVEL=$(level) || status=1;) \
	exit $$status

level-signoff: finish $(VIEW).lef
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) $(SIGNOFF_ARGS) || status=1;) \
	$(MAKE) -k fanout stage-fill || status=1; \
	$(MAKE) -k -j4 own-checks SIGNOFF_OUT=build/signoff/$(notdir $(LEVEL_CONFIG)) || status=1; \
	$(MAKE) -j4 worst-paths SIGNOFF_OUT=build/signoff/$(notdir $(LEVEL_CONFIG)) || status=1; \
	$(MAKE) eco-empty || status=1; \
	for check in $(OPEN_CHECKS); do \
	  if $(MAKE) $$check; then \
	    if grep -q "^$$check " signoff/pending; then echo "$$check: PASS, but signoff/pending still lists it"; status=1; \
	    else echo "$$check: PASS"; fi; \
	  elif grep -q "^$$check " signoff/pending; then echo "$$check: OPEN (signoff/pending)"; \
	  else echo "$$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

# RELEASE VIEWS AND TABLES
# The hand-off views of both grades, read back against the layout and
# compared with the release's own checksums (RELEASE_DIGEST, GDS without its
# write dates), which must list the layout and every view, and the worst
# hold and setup at each memory's inputs.
.PHONY: views-check memory-inputs
views-check: views
	status=0; \
	$(MAKE) view-files-check || status=1; \
	python3 scripts/layout_digest.py --check $(RELEASE_DIGEST) --dir $(FLOW_WORK) --cover $(RELEASE_FILES) || status=1; \
	exit $$status

memory-inputs: memory-inputs-table

# The 150 MHz grade's design file is design.json with the grade's clock.
GRADE_DESIGN = design_150.json

grade-design:
	python3 scripts/grade_design.py $(GRADE_DESIGN) --period $(call grade_period,150)

grade-design-check:
	python3 scripts/grade_design.py $(GRADE_DESIGN) --period $(call grade_period,150) --check

# THE DERIVATIVE'S COPIES OF THE TOP
# Outside the parts listed in scripts/top_copies.csv, rtl/m6/sar_checker.sv
# and rtl/m6/mem_access.sv must equal sar_checker's files. The check must
# first fail on a copy of rtl/ with one line changed outside the parts, once
# in a file of the derivative and once in one of sar_checker.
COPIES_FAULT_DIR = build/copies_fault
COPIES_FILE_derivative = rtl/m6/sar_checker.sv
COPIES_EDIT_derivative = /\.din  *(bsum_din)/s/bsum_din/prod_data/
COPIES_FILE_base = rtl/mem_access.sv
COPIES_EDIT_base = s/prod0_read = prod_read\[0\]/prod0_read = prod_read[1]/

define copies_fault
mkdir -p $(COPIES_FAULT_DIR)/$(1) && cp -r rtl $(COPIES_FAULT_DIR)/$(1)
sed -i '$(COPIES_EDIT_$(1))' $(COPIES_FAULT_DIR)/$(1)/$(COPIES_FILE_$(1))
test "$$(diff $(COPIES_FILE_$(1)) $(COPIES_FAULT_DIR)/$(1)/$(COPIES_FILE_$(1)) | grep -c '^[<>]')" = 2
! python3 scripts/check_top_copies.py --root $(COPIES_FAULT_DIR)/$(1) > $(COPIES_FAULT_DIR)/$(1).log
cat $(COPIES_FAULT_DIR)/$(1).log
grep -q "differ outside the listed parts" $(COPIES_FAULT_DIR)/$(1).log
test "$$(grep -c '^  [-+] ' $(COPIES_FAULT_DIR)/$(1).log)" = 2
endef

copies-check:
	rm -rf $(COPIES_FAULT_DIR)
	$(call copies_fault,derivative)
	$(call copies_fault,base)
	python3 scripts/check_top_copies.py

# The reference model checks its own ranges, and the committed cases must be
# exactly what the generator writes today.
model-check:
	python3 model/check_model.py

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

clean:
	rm -rf build/*
