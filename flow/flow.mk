# ============================================================================
# flow.mk -- floorplan, placement and layout picture
# ============================================================================

PNR_DIR      := $(BUILD)/pnr
PNR_WORK      = $(abspath $(PNR_DIR))
PNR_RESULTS   = $(PNR_WORK)/results/asap7/$(TOP)/base
PNR_OBJECTS   = $(PNR_WORK)/objects/asap7/$(TOP)/base
PNR_NETLIST  ?= $(BUILD)/synth/$(TOP).v
PNR_SDC      ?= sdc/$(TOP)_func.sdc
PNR_SCRIPTS  := $(filter-out %/picture.tcl %/place_report.tcl,$(wildcard flow/scripts/*.tcl)) \
                flow/tech/m7_reserve.tcl
PNR_THREADS  ?= 8

include flow/tech/tech.mk

# The netlist comes from synthesis, so the flow's own synthesis results are
# marked old (-o) and never remade.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(PNR_WORK) \
  NUM_CORES=$(PNR_THREADS) \
  PROJECT_BUILD=$(abspath $(BUILD)) \
  TECH_MK=$(abspath $(TECH_DIR))/tech.mk \
  PNR_NETLIST=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  DONT_USE_CELLS="$(TECH_DONT_USE)" \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc \
  $(PNR_TOOL_SETTINGS)

.PHONY: floorplan place place-report picture check-floorplan

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[23]_*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[23]_*
	cp $< $@

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, power grid and scan flops
# ----------------------------------------------------------------------------

floorplan: $(PNR_DIR)/floorplan.done

$(PNR_DIR)/floorplan.done: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc \
                           flow/config.mk $(PNR_SCRIPTS) $(TECH_DIR)/tech.mk
	rm -f $(PNR_RESULTS)/[23]_*
	cd $(PNR_DIR) && $(PNR_MAKE) floorplan
	touch $@

# ----------------------------------------------------------------------------
# Placement: global, scan stitching, pins, repair and detailed placement
# ----------------------------------------------------------------------------

place: $(PNR_DIR)/placed.def

$(PNR_DIR)/placed.def: $(PNR_DIR)/floorplan.done
	rm -f $(PNR_RESULTS)/3_* $@
	cd $(PNR_DIR) && $(PNR_MAKE) place
	test -s $@

place-report: $(PNR_DIR)/placed.def
	cd $(PNR_DIR) && $(PNR_MAKE) vars >/dev/null
	cd $(PNR_DIR) && . $(PNR_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  PLACE_REPORT_DIR=$(PNR_WORK) $(PNR_EXE) -exit -threads $(PNR_THREADS) \
	  $(CURDIR)/flow/scripts/place_report.tcl 2>&1 | tee $(PNR_WORK)/place_report.log

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" \
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  openroad -exit -no_init -no_splash flow/scripts/picture.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan targets held on the placed design
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/placed.def \
	  --config flow/config.mk --tech $(TECH_DIR)/tech.mk \
	  --chains $(PNR_DIR)/scan_chains.txt
