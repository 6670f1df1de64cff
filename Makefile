# Tomahawk-SCC SAR cross-checker: build, checks and hand-off views.

.DEFAULT_GOAL := all

include Makefile.flow
include scripts/checks.mk
include scripts/ir_feed.mk

SIGNOFF_CONFIG = signoff/sar_checker.toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all test bench early model-check cases-check fault-bench eco-bench signoff clean

# HAND-OFF VIEWS
all: views

# CHECKS RUN ON EVERY LANDING
test: model-check cases-check bench fault-bench eco-bench flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# One channel's point counter is forced stuck or upset, and each fault must
# end in a sequence trip.
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
FAULT_BENCH_DESIGN = design.json
FAULT_BENCH_DIR = build/fault_bench
FAULT_BENCH_TB = tb/fault/sar_checker_fault_tb.sv
fault-bench:
	mkdir -p $(FAULT_BENCH_DIR)
	$(call simulate,sar_checker_fault_tb,$(call design_files,$(FAULT_BENCH_DESIGN)) $(FAULT_BENCH_TB),$(FAULT_BENCH_DIR)/run.log) \
	  || (tail -20 $(FAULT_BENCH_DIR)/run.log; false)
	tail -1 $(FAULT_BENCH_DIR)/run.log | grep -qx "BENCH PASS"

# The patched copy of release 1.2 gets the same: its model and cases, its
# testbench through the sign-off command, and its fault bench.
eco-bench: eco-copy
	python3 $(ECO_COPY)/model/check_model.py
	rm -rf build/eco_cases && mkdir -p build/eco_cases
	python3 $(ECO_COPY)/model/gen_cases.py --out build/eco_cases
	diff -r $(ECO_COPY)/tests/cases build/eco_cases
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_bench
	$(MAKE) fault-bench FAULT_BENCH_DESIGN=$(ECO_COPY)/design.json FAULT_BENCH_DIR=build/fault_bench_eco \
	  FAULT_BENCH_TB=$(ECO_COPY)/tb/fault/sar_checker_fault_tb.sv

# FULL SIGN-OFF
# Both levels are rebuilt to GDS: the frozen design, which must equal the
# release 1.1 layout, and release 1.2, the metal-only change on it. Each is
# judged by the sign-off command with its configuration and by the
# project's own checks of what the command does not measure. A failure of
# any fails the target, after all have run. A check of the project's own
# that signoff/pending lists by its target name is run and reported as open.
# SIGNOFF_ARGS=--record renews both levels' rows of runs/signoff.csv.
RELEASE_CONFIG = signoff/sar_checker_rev2.toml
RELEASE_SIGNOFF_OUT = build/signoff/sar_checker-rev2
RELEASE_CHECK_VARS = $(RELEASE_VARS) OWN_CHECKS=build/own_checks_rev2 RTL_FILES="$(ECO_RTL_FILES)" \
  SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT)
SIGNOFF_ARGS ?=
OPEN_CHECKS = spare-reach

signoff: release
	$(MAKE) release-synth
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k fanout stage-fill || status=1; \
	$(MAKE) -k -j4 own-checks SIGNOFF_OUT=build/signoff/sar_checker || status=1; \
	$(MAKE) -j4 worst-paths SIGNOFF_OUT=build/signoff/sar_checker || status=1; \
	$(MAKE) -k eco-bench || status=1; \
	signoff run $(RELEASE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j4 own-checks $(RELEASE_CHECK_VARS) || status=1; \
	$(MAKE) -j4 worst-paths $(RELEASE_CHECK_VARS) || status=1; \
	$(MAKE) -k release-equivalence || status=1; \
	for check in $(OPEN_CHECKS); do \
	  if $(MAKE) $$check $(RELEASE_CHECK_VARS); then \
	    if grep -q "^$$check " signoff/pending; then echo "$$check: PASS, but signoff/pending still lists it"; status=1; \
	    else echo "$$check: PASS"; fi; \
	  elif grep -q "^$$check " signoff/pending; then echo "$$check: OPEN (signoff/pending)"; \
	  else echo "$$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

# RELEASE VIEWS AND TABLES
# The hand-off views of the release, read back against its layout and
# compared with release 1.2's files (eco/release_1.2.sha256; GDS without its
# write dates), and the worst hold and setup at each memory's inputs from
# the sign-off's parasitics.
.PHONY: views-check memory-inputs
views-check: views
	status=0; \
	$(MAKE) view-files-check $(RELEASE_CHECK_VARS) || status=1; \
	python3 scripts/layout_digest.py --check eco/release_1.2.sha256 --dir $(FLOW_WORK) || status=1; \
	exit $$status

memory-inputs:
	$(MAKE) memory-inputs-table $(RELEASE_CHECK_VARS)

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
