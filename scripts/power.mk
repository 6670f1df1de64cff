# Included after Makefile.flow and scripts/checks.mk, whose layout, library
# and sign-off output settings these targets use.

.PHONY: power-table power-stage power-default

SIGNOFF_OUT ?= build/signoff/$(notdir $(LEVEL_CONFIG))
POWER_DIR = build/power$(LEVEL_SUFFIX)
POWER_RUN ?= $(SIGNOFF_OUT)

# SIGN-OFF POWER BY GROUP, UNIT, REGISTER BANK AND MEMORY
# The table is removed when the total is more than 0.1% away from the
# report's power_mw, or a group away from its figure, so that no stale or
# wrong table is read.
power-table:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) --run "$(POWER_RUN)" --out $(POWER_DIR)/power_table.txt \
	  > $(POWER_DIR)/power_table.log 2>&1 \
	  || (rm -f $(POWER_DIR)/power_table.txt; grep FAIL $(POWER_DIR)/power_table.log || tail -5 $(POWER_DIR)/power_table.log; false)
	cat $(POWER_DIR)/power_table.txt

# POWER OF A LAYOUT STAGE
# The same tables for a stage before sign-off, with the last sign-off's
# workload activity, at the typical corner and with estimated wires: from
# the global routes at 5_1_grt and from placement before it.
POWER_STAGE ?= 5_1_grt
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_STAGE_DIR = $(POWER_DIR)/$(POWER_STAGE)

power-stage:
	rm -rf $(POWER_STAGE_DIR) && mkdir -p $(POWER_STAGE_DIR)
	POWER_OUT=$(POWER_STAGE_DIR) POWER_DEF=$(FLOW_RESULTS)/$(POWER_STAGE).def POWER_LEFS="$(FLOW_LEFS)" \
	  POWER_LIBERTY="$(addprefix $(PLATFORM_LIB)/,$(CORNER_LIBS_typ))" POWER_SDC=constraints/func.sdc \
	  POWER_LAYER_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_PARASITICS=$(if $(filter 5_1_grt,$(POWER_STAGE)),global_routing,placement) POWER_GUIDES=$(FLOW_RESULTS)/route.guide \
	  openroad -no_init -no_splash -threads 2 -exit scripts/power_instances.tcl > $(POWER_STAGE_DIR)/power.log 2>&1 \
	  || (grep -m1 -E "ERROR|Error" $(POWER_STAGE_DIR)/power.log || tail -5 $(POWER_STAGE_DIR)/power.log; false)
	grep "^power instances:" $(POWER_STAGE_DIR)/power.log
	python3 scripts/power_breakdown.py --instances $(POWER_STAGE_DIR)/instances.tsv --netlist $(POWER_STAGE_DIR)/netlist.v \
	  --report $(POWER_STAGE_DIR)/report.json --activity $(POWER_ACTIVITY) --run $(POWER_STAGE) \
	  --out $(POWER_STAGE_DIR)/power_table.txt > $(POWER_STAGE_DIR)/power_table.log 2>&1 \
	  || (rm -f $(POWER_STAGE_DIR)/power_table.txt; grep FAIL $(POWER_STAGE_DIR)/power_table.log; false)
	cat $(POWER_STAGE_DIR)/power_table.txt

# POWER AT THE DEFAULT ACTIVITY
# The final layout as the drop analysis's default-activity run takes it
# (scripts/ir_feed.mk, run vectorless): typical corner, the grade's mode
# constraints, extracted parasitics and no activity file. The table is
# removed when its total is more than 0.1% away from that run's power_mw, so
# the drop analysis must have run on the same layout first.
POWER_DEFAULT_DIR ?= $(POWER_DIR)/default$(IR_GRADE_SUFFIX)
POWER_DEFAULT_FEED ?= $(IR_FEED_DIR)/vectorless/ir_feed.rpt
POWER_DEFAULT_RUN ?= $(POWER_DEFAULT_DIR)

power-default:
	rm -rf $(POWER_DEFAULT_DIR) && mkdir -p $(POWER_DEFAULT_DIR)
	POWER_OUT=$(POWER_DEFAULT_DIR) POWER_DEF=$(FLOW_RESULTS)/6_final.def POWER_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  POWER_LEFS="$(FLOW_LEFS)" POWER_LIBERTY="$(addprefix $(PLATFORM_LIB)/,$(CORNER_LIBS_typ))" POWER_SDC=$(IR_SDC) \
	  POWER_ACTIVITY= POWER_DEFAULT_ACTIVITY=1 openroad -no_init -no_splash -threads 1 -exit scripts/power_instances.tcl \
	  > $(POWER_DEFAULT_DIR)/power.log 2>&1 \
	  || (grep -m1 -E "ERROR|Error" $(POWER_DEFAULT_DIR)/power.log || tail -5 $(POWER_DEFAULT_DIR)/power.log; false)
	grep "^power instances:" $(POWER_DEFAULT_DIR)/power.log
	python3 scripts/power_breakdown.py --instances $(POWER_DEFAULT_DIR)/instances.tsv --netlist $(POWER_DEFAULT_DIR)/netlist.v \
	  --report $(POWER_DEFAULT_DIR)/report.json --activity $(POWER_DEFAULT_DIR)/activity.tcl --run "$(POWER_DEFAULT_RUN)" \
	  --out $(POWER_DEFAULT_DIR)/power_table.txt > $(POWER_DEFAULT_DIR)/power_table.log 2>&1 \
	  || (rm -f $(POWER_DEFAULT_DIR)/power_table.txt; grep FAIL $(POWER_DEFAULT_DIR)/power_table.log || tail -5 $(POWER_DEFAULT_DIR)/power_table.log; false)
	awk '$$1 == "PASS" && $$2 == "total" && $$3 ~ /^[0-9.]+$$/ { total = $$3 } \
	  FILENAME != ARGV[1] && $$1 == "power_mw" && $$2 ~ /^[0-9.]+$$/ { feed = $$2 } \
	  END { \
	    if (total == "" || feed == "") { print "power default: FAIL, no total in the table or no power_mw in the drop report"; exit 1 } \
	    error = 100 * (total - feed) / feed; \
	    printf "power default: %s, total %.3f mW against the drop run'"'"'s %.3f mW (%+.4f%%)\n", \
	      (error > 0.1 || error < -0.1) ? "FAIL" : "PASS", total, feed, error; \
	    exit (error > 0.1 || error < -0.1) }' $(POWER_DEFAULT_DIR)/power_table.txt $(POWER_DEFAULT_FEED) \
	  || (rm -f $(POWER_DEFAULT_DIR)/power_table.txt; false)
