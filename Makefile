# Tomahawk-SCC SAR cross-checker: build, checks and hand-off views.

.DEFAULT_GOAL := all

include Makefile.flow
include scripts/checks.mk
include scripts/ir_feed.mk

SIGNOFF_CONFIG = signoff/sar_checker.toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all test bench early model-check cases-check fault-bench signoff clean

# HAND-OFF VIEWS
all: views

# CHECKS RUN ON EVERY LANDING
test: model-check cases-check bench fault-bench flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# One channel's point counter is forced stuck or upset, and each fault must
# end in a sequence trip.
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
fault-bench:
	mkdir -p build/fault_bench
	$(call simulate,sar_checker_fault_tb,$(DESIGN_FILES) tb/fault/sar_checker_fault_tb.sv,build/fault_bench/run.log) \
	  || (tail -20 build/fault_bench/run.log; false)
	tail -1 build/fault_bench/run.log | grep -qx "BENCH PASS"

# FULL SIGN-OFF
# The release is rebuilt to GDS: the release 1.1 layout from its commit and
# the metal-only change on it. It is judged by the sign-off command with
# the release configuration and by the project's own checks of what the
# command does not measure. A failure of either fails the target, after
# both have run. A check of the project's own that signoff/pending lists
# by its target name is run and reported as open.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
RELEASE_CONFIG = signoff/sar_checker_rev2.toml
RELEASE_SIGNOFF_OUT = build/signoff/sar_checker-rev2
SIGNOFF_ARGS ?=
OPEN_CHECKS = spare-reach

signoff: release
	$(MAKE) release-synth
	status=0; \
	signoff run $(RELEASE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k fanout stage-fill $(RELEASE_VARS) || status=1; \
	$(MAKE) -k -j4 own-checks $(RELEASE_VARS) SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT) || status=1; \
	$(MAKE) -j4 worst-paths $(RELEASE_VARS) SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT) || status=1; \
	$(MAKE) release-equivalence || status=1; \
	for check in $(OPEN_CHECKS); do \
	  if $(MAKE) $$check $(RELEASE_VARS); then \
	    if grep -q "^$$check " signoff/pending; then echo "$$check: PASS, but signoff/pending still lists it"; status=1; \
	    else echo "$$check: PASS"; fi; \
	  elif grep -q "^$$check " signoff/pending; then echo "$$check: OPEN (signoff/pending)"; \
	  else echo "$$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

# RELEASE VIEWS AND TABLES
# The hand-off views of the release, read back against its layout, and the
# worst hold and setup at each memory's inputs from the sign-off's
# parasitics.
.PHONY: views-check memory-inputs
views-check: views
	$(MAKE) view-files-check $(RELEASE_VARS)

memory-inputs:
	$(MAKE) memory-inputs-table $(RELEASE_VARS) SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT)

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
