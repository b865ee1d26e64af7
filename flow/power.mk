# ============================================================================
# power.mk -- workload power by class, clock load and SRAM clock edges
# ============================================================================

include flow/tech/tech.mk

# Every report reads a sign-off output folder in which the power check has
# run (signoff run ... --only power), and the final DEF that it judged.
# Another release is reported by naming its folder, its DEF and an output
# folder of its own, for example
#
#   make power-reports POWER_SIGNOFF=build/power/release-1.1 \
#     POWER_DEF=build/release-1.1/build/eco/pnr/final.def \
#     POWER_OUT=build/power/release-1.1-reports
#
#  Variable            Meaning
#  POWER_SIGNOFF       sign-off output folder (power/, activity/, parasitics/, report.json)
#  POWER_DEF           final DEF of the layout that the sign-off judged
#  POWER_SPEF          TT parasitics of that sign-off
#  POWER_SDC           SDC whose clock at POWER_CLOCK sets the clock rate
#  POWER_LIMITS        limits file that holds the SRAM power estimate
#  POWER_CLOCK         clock port at the root of the tree
#  POWER_VOLTS         supply of the TT corner, for the switching power
#  POWER_MAX_STD_MW    standard-cell power goal in mW, or empty for none
#  POWER_THREADS       threads of the clock-load session
#  POWER_OUT           folder of the three reports
POWER_SIGNOFF    ?= $(SIGNOFF_OUT)
POWER_DEF        ?= $(PNR_WORK)/final.def
POWER_SPEF       ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_SDC        ?= sdc/$(TOP)_func.sdc
POWER_LIMITS     ?= signoff/$(TOP).limits.toml
POWER_CLOCK      ?= clk
POWER_VOLTS      ?= 0.7
POWER_MAX_STD_MW ?= 23.5
POWER_THREADS    ?= 4
POWER_OUT        ?= $(BUILD)/power/reports

POWER_INSTANCES   = $(POWER_SIGNOFF)/power/instances.tsv
POWER_REPORT      = $(POWER_SIGNOFF)/report.json
POWER_ACTIVITY    = $(POWER_SIGNOFF)/activity/activity.tcl

.PHONY: power-reports power-split clock-tree-load sram-clock-edges

# Each report runs even after another has failed
power-reports:
	@status=0; \
	for report in power-split clock-tree-load sram-clock-edges; do \
	  $(MAKE) --no-print-directory $$report || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Power by class of cell
# ----------------------------------------------------------------------------

power-split:
	@mkdir -p $(POWER_OUT)
	@python3 scripts/power_split.py --instances $(POWER_INSTANCES) --report $(POWER_REPORT) \
	  --def $(POWER_DEF) --limits $(POWER_LIMITS) --clock $(POWER_CLOCK) \
	  $(if $(POWER_MAX_STD_MW),--max-std-mw $(POWER_MAX_STD_MW)) > $(POWER_OUT)/power_split.txt; \
	  status=$$?; cat $(POWER_OUT)/power_split.txt; exit $$status

# ----------------------------------------------------------------------------
# Switched capacitance of the clock tree
# ----------------------------------------------------------------------------

clock-tree-load:
	@mkdir -p $(POWER_OUT)
	@LOAD_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" \
	  LOAD_LIBS="$(TECH_TYPICAL_LIBS) $(TECH_MACRO_LIBS)" \
	  LOAD_DEF=$(POWER_DEF) LOAD_SPEF=$(POWER_SPEF) LOAD_SDC=$(POWER_SDC) \
	  LOAD_PORT=$(POWER_CLOCK) LOAD_VOLTS=$(POWER_VOLTS) \
	  openroad -no_init -exit -threads $(POWER_THREADS) scripts/clock_tree_load.tcl \
	  > $(POWER_OUT)/clock_tree_load.log 2>&1; \
	  status=$$?; \
	  grep -v -e "^\[INFO" -e "^\[WARNING" -e "^OpenROAD " -e "^Features included" -e "^This program" \
	    -e "^Components of this program" $(POWER_OUT)/clock_tree_load.log > $(POWER_OUT)/clock_tree_load.txt; \
	  cat $(POWER_OUT)/clock_tree_load.txt; \
	  [ $$status -eq 0 ] && grep -q "^LOAD PASS" $(POWER_OUT)/clock_tree_load.log

# ----------------------------------------------------------------------------
# SRAM clock edges against accesses
# ----------------------------------------------------------------------------

sram-clock-edges:
	@mkdir -p $(POWER_OUT)
	@python3 scripts/sram_clock_edges.py --activity $(POWER_ACTIVITY) --report $(POWER_REPORT) \
	  --instances $(POWER_INSTANCES) --clock $(POWER_CLOCK) > $(POWER_OUT)/sram_clock_edges.txt; \
	  status=$$?; cat $(POWER_OUT)/sram_clock_edges.txt; exit $$status
