# ============================================================================
# flow.mk -- layout stages from the netlist to GDS, and sign-off
# ============================================================================

PNR_DIR      := $(BUILD)/pnr
PNR_WORK      = $(abspath $(PNR_DIR))
PNR_RESULTS   = $(PNR_WORK)/results/asap7/$(TOP)/base
PNR_OBJECTS   = $(PNR_WORK)/objects/asap7/$(TOP)/base
PNR_LOGS      = $(PNR_WORK)/logs/asap7/$(TOP)/base
PNR_NETLIST  ?= $(BUILD)/synth/$(TOP).v
PNR_SDC      ?= sdc/$(TOP)_flow.sdc
PNR_THREADS  ?= 8

# Scripts by the stage that first reads them
PNR_CTS_SCRIPTS   := flow/scripts/cts.tcl flow/scripts/cts_timing.tcl
PNR_ROUTE_SCRIPTS := flow/scripts/fill.tcl flow/scripts/grt_setup.tcl flow/scripts/grt_finish.tcl flow/tech/layer_rc_fit.tcl
PNR_FINAL_SCRIPTS := flow/scripts/layer_rc.tcl flow/scripts/eco_hold.tcl flow/scripts/write_final.tcl flow/scripts/gds_pins.py
PNR_PLACE_SCRIPTS := $(filter-out %/picture.tcl %/place_report.tcl %/rc_%.tcl %/handoff_%.tcl %/stage_margins.tcl $(PNR_CTS_SCRIPTS) $(PNR_ROUTE_SCRIPTS) \
                       $(PNR_FINAL_SCRIPTS),$(wildcard flow/scripts/*.tcl)) \
                     flow/tech/m7_reserve.tcl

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

.PHONY: floorplan place place-report picture check-floorplan cts route final picture-final signoff signoff-main

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[23456]_*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) sdc/$(TOP)_func.sdc
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[23456]_*
	cp $< $@

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, power grid and scan flops
# ----------------------------------------------------------------------------

floorplan: $(PNR_DIR)/floorplan.done

# A fixed placement file (FIXED_PLACEMENT_FILE, under flow/placement) is
# read by the floorplan too
$(PNR_DIR)/floorplan.done: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc \
                           flow/config.mk $(PNR_PLACE_SCRIPTS) $(TECH_DIR)/tech.mk \
                           $(wildcard flow/placement/*.txt)
	rm -f $(PNR_RESULTS)/[23456]_*
	cd $(PNR_DIR) && $(PNR_MAKE) floorplan
	touch $@

# Release 1.2 keeps release 1.1's pins and macros. Release 1.1 is layout
# R16 with ECO E1, which moved no pin and no macro, so R16's final DEF (in
# the worktree of make release-layout RELEASE=1.1) holds them. make
# fixed-placement writes them to the committed placement file, which the
# floorplan reads when FIXED_PLACEMENT_FILE names it, so that no build
# needs release 1.1's layout. make check-fixed-placement compares a placed
# or final DEF's pins and macros with the file.
FIXED_PLACEMENT_DEF    ?= $(BUILD)/release-1.1/build/pnr/final.def
FIXED_PLACEMENT_LAYOUT ?= release 1.1's layout, that is release 1.0's layout R16 (its final DEF), whose pins and macros ECO E1 kept
FIXED_PLACEMENT_OUT    ?= flow/placement/release-1.1.txt
FIXED_PLACEMENT_CHECK  ?= $(PNR_DIR)/placed.def

.PHONY: fixed-placement check-fixed-placement

fixed-placement: $(TECH_DIR)/tech.mk
	python3 scripts/write_fixed_placement.py write --def $(FIXED_PLACEMENT_DEF) \
	  --lef $(TECH_MACRO_LEFS) --layout "$(FIXED_PLACEMENT_LAYOUT)" --out $(FIXED_PLACEMENT_OUT)

check-fixed-placement:
	python3 scripts/write_fixed_placement.py check --def $(FIXED_PLACEMENT_CHECK) --placement $(FIXED_PLACEMENT_OUT)

# ----------------------------------------------------------------------------
# Placement: global, scan stitching, pins, repair and detailed placement
# ----------------------------------------------------------------------------

place: $(PNR_DIR)/placed.def

$(PNR_DIR)/placed.def: $(PNR_DIR)/floorplan.done
	rm -f $(PNR_RESULTS)/[3456]_* $@
	cd $(PNR_DIR) && $(PNR_MAKE) place
	test -s $@

place-report: $(PNR_DIR)/placed.def
	cd $(PNR_DIR) && $(PNR_MAKE) vars >/dev/null
	cd $(PNR_DIR) && . $(PNR_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  PLACE_REPORT_DIR=$(PNR_WORK) $(PNR_EXE) -exit -threads $(PNR_THREADS) \
	  $(CURDIR)/flow/scripts/place_report.tcl 2>&1 | tee $(PNR_WORK)/place_report.log

# ----------------------------------------------------------------------------
# Clock tree and its timing repair
# ----------------------------------------------------------------------------

cts: $(PNR_RESULTS)/4_cts.odb

$(PNR_RESULTS)/4_cts.odb: $(PNR_DIR)/placed.def $(PNR_CTS_SCRIPTS)
	rm -f $(PNR_RESULTS)/[456]_*
	cd $(PNR_DIR) && $(PNR_MAKE) cts
	test -s $@

# ----------------------------------------------------------------------------
# Routing: global route with repair, detailed route and fillers
# ----------------------------------------------------------------------------

route: $(PNR_RESULTS)/5_route.odb

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/4_cts.odb $(PNR_ROUTE_SCRIPTS)
	rm -f $(PNR_RESULTS)/[56]_*
	cd $(PNR_DIR) && $(PNR_MAKE) route
	test -s $@

# ----------------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------------

final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

# The final report also streams the GDS. The hold repair on the extracted
# layout then replaces the final database and its DEF, and the GDS is
# streamed again. The DEF is written from the final database, which still
# holds the routing blockages that reserve M7.
$(PNR_DIR)/final.def: $(PNR_RESULTS)/5_route.odb $(PNR_FINAL_SCRIPTS)
	rm -f $(PNR_RESULTS)/6_* $@
	cd $(PNR_DIR) && $(PNR_MAKE) finish
	cd $(PNR_DIR) && $(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/scripts/eco_hold.tcl) RUN_LOG_NAME_STEM=6_eco \
	  > /dev/null || { tail -n 20 $(PNR_LOGS)/6_eco.log; exit 1; }
	cd $(PNR_RESULTS) && mv 6_final.odb 6_final_routed.odb && mv 6_final.def 6_final_routed.def \
	  && cp 6_eco.odb 6_final.odb && cp 6_eco.def 6_final.def
	cd $(PNR_DIR) && $(PNR_MAKE) do-gds > $(PNR_LOGS)/6_eco_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/6_eco_gds.log; exit 1; }
	FINAL_ODB=$(PNR_RESULTS)/6_final.odb FINAL_DEF=$(abspath $@) \
	  $(PNR_WRITE_DEF) flow/scripts/write_final.tcl > $(PNR_LOGS)/6_write_def.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/6_write_def.log; exit 1; }
	test -s $@

# The streamed GDS holds pin shapes on their pin layers alone, so they are
# copied to the drawn layers that the kit's decks read.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/scripts/gds_pins.py
	klayout -b -r flow/scripts/gds_pins.py \
	  -rd gds_in=$(PNR_RESULTS)/6_final.gds -rd gds_out=$(abspath $@) \
	  -rd layer_map=$(TECH_PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Pictures of the layout
# ----------------------------------------------------------------------------

picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" \
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=1 PICTURE_WIDTH=800 \
	  openroad -exit -no_init -no_splash flow/scripts/picture.tcl

# The routed picture is committed as doc/layout.png for the README
picture-final: doc/layout.png

doc/layout.png: $(PNR_DIR)/final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" \
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_DENSITY=0 PICTURE_WIDTH=600 \
	  openroad -exit -no_init -no_splash flow/scripts/picture.tcl

# The floorplan picture is committed as doc/floorplan.png for the README. It
# reads the DEF as it stands and never starts the layout, and marks the
# SRAM clock gates.
FLOORPLAN_DEF  ?= $(PNR_DIR)/final.def
FLOORPLAN_MARK ?= .*u_gate[.]u_cell$$

.PHONY: picture-floorplan
picture-floorplan:
	klayout -b -r flow/scripts/picture_floorplan.py -rd def_path=$(FLOORPLAN_DEF) \
	  -rd lefs="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" -rd png=doc/floorplan.png -rd png_width=600 \
	  -rd mark='$(FLOORPLAN_MARK)' -rd mark_label="SRAM clock gate"

# ----------------------------------------------------------------------------
# Floorplan and scan targets held on the placed design
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/placed.def \
	  --config flow/config.mk --tech $(TECH_DIR)/tech.mk \
	  --chains $(PNR_DIR)/scan_chains.txt --netlist $(PNR_NETLIST) \
	  --limits signoff/$(TOP).limits.toml

# ----------------------------------------------------------------------------
# Sign-off of the routed design
# ----------------------------------------------------------------------------

SIGNOFF_OUT   ?= $(BUILD)/signoff/full
SIGNOFF_FLAGS ?=

# For now: release 1.3's layout rebuilt at its own commit and compared with
# its record (release-layout RELEASE=1.3, flow/release.mk), which is where
# the mainline starts and what its frozen check compares with, then the
# mainline's own sign-off. Each runs even when the other fails, and the
# target fails if either does. SIGNOFF_FLAGS=--record writes the mainline
# run's figures to the run record.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory release-layout RELEASE=1.3 || status=1; \
	$(MAKE) --no-print-directory signoff-main || status=1; \
	exit $$status

# The mainline: the whole sign-off, the project's own checks on the routed
# design, the layer RC and stage-margin correlation against this sign-off,
# and the power split of its power check. All always run, and the target
# fails if any fails.
signoff-main: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(PNR_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks SCAN_DEF=$(PNR_DIR)/final.def M7_DEF=$(PNR_DIR)/final.def \
	  CLOCK_DEF=$(PNR_DIR)/final.def VT_NETLIST=$(PNR_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory correlation RC_SIGNOFF=$(abspath $(SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory power-reports POWER_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status
