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
# The level is rebuilt to GDS, then judged by the sign-off command and by
# the project's own checks of what the command does not measure. A failure
# of either fails the target, after both have run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_VARS = -D synth_dir=$(SYNTH_DIR) -D flow_work=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK))
SIGNOFF_ARGS ?=

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k fanout stage-fill || status=1; \
	$(MAKE) -k -j4 own-checks SIGNOFF_OUT=build/signoff/sar_checker || status=1; \
	$(MAKE) -j4 worst-paths SIGNOFF_OUT=build/signoff/sar_checker || status=1; \
	exit $$status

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
