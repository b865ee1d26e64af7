# ============================================================================
# eco.mk -- functional ECO of release 1.1 on the routed release 1.0
# ============================================================================

ECO_DIR          ?= $(BUILD)/eco
ECO_PATCH        ?= eco/dma_return_check.patch
ECO_SRC           = $(ECO_DIR)/src
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_LIST         ?= $(ECO_DIR)/patch.txt
ECO_PNR_DIR       = $(ECO_DIR)/pnr
ECO_WORK          = $(abspath $(ECO_PNR_DIR))
ECO_RESULTS       = $(ECO_WORK)/results/asap7/$(TOP)/base
ECO_OBJECTS       = $(ECO_WORK)/objects/asap7/$(TOP)/base
ECO_LOGS          = $(ECO_WORK)/logs/asap7/$(TOP)/base
ECO_SCRIPT       ?= flow/scripts/eco_dma_check.tcl
ECO_THREADS      ?= 4
ECO_ROUTE_THREADS ?= 8

# Release 1.0's routed database, named by absolute path so that no rule of
# the layout flow can remake it
ECO_START_RESULTS ?= $(PNR_RESULTS)
ECO_START_ODB     = $(ECO_START_RESULTS)/6_final.odb
ECO_START_SDC     = $(ECO_START_RESULTS)/6_final.sdc
ECO_START_CHAINS ?= $(PNR_WORK)/scan_chains.txt

# The setup margin on the extracted layout covers the largest setup change
# measured between the flow's extraction and sign-off on the stage-margin
# trial T1 (1.8 ps over the worst ends, 9.3 ps over all). The repair aims
# higher, at the released layout's own worst slack, where that is more.
# Hold keeps the hold ECO's own ECO_HOLD_MARGIN of the flow settings.
ECO_SETUP_MARGIN  ?= 10
ECO_REPAIR_ROUNDS ?= 3

# Fillers give way to the repairs within this distance of each end that
# misses a margin, and half of it around each new cell, in database units
# (2 um)
ECO_FILL_RADIUS   ?= 2000

ECO_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_WORK) \
  PNR_OUT=$(ECO_WORK) \
  NUM_CORES=$(ECO_THREADS) \
  PROJECT_BUILD=$(abspath $(BUILD)) \
  TECH_MK=$(abspath $(TECH_DIR))/tech.mk \
  DONT_USE_CELLS="$(TECH_DONT_USE)" \
  $(PNR_TOOL_SETTINGS)

.PHONY: eco-src eco-synth eco-list eco-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_COPIED := rtl tb model tests design.json

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) design.json scripts/eco_design.py \
                        $(shell find rtl tb model tests -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	python3 scripts/eco_design.py --design $@ --root $(ECO_SRC) --copied $(ECO_COPIED)

# The patched model's self-test, and the patched test cases against what
# that model writes
.PHONY: eco-model-check
eco-model-check: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/txs_model.py --self-test
	rm -rf $(ECO_DIR)/cases-check
	python3 $(ECO_SRC)/model/txs_model.py --write $(ECO_DIR)/cases-check
	diff -rq -x '*.def' -x mutants $(ECO_SRC)/tests/cases $(ECO_DIR)/cases-check

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The project's synthesis rules run on the copy, into a folder of their
# own. Inside that call the synthesis rule itself makes the netlist.
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"
endif

# ----------------------------------------------------------------------------
# ECO list
# ----------------------------------------------------------------------------

# The cells of the change, taken from the patched synthesis against the
# released one, with the cones cut wherever the routed database already
# has a net of the same function. A failed self-check leaves no list.
ECO_START_DEF ?= $(PNR_WORK)/final.def

eco-list: $(ECO_LIST)

$(ECO_DIR)/patch.txt: $(abspath $(SYNTH_DIR)/$(TOP).v) $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_START_DEF) \
                      $(TECH_DIR)/tech.mk scripts/eco_derive.py
	rm -f $@ $@.failed
	python3 scripts/eco_derive.py --original $(abspath $(SYNTH_DIR)/$(TOP).v) --patched $(ECO_SYNTH_DIR)/$(TOP).v \
	  --routed $(ECO_START_DEF) --tech $(TECH_DIR)/tech.tcl --out $@ > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }
	grep -E "^(registers|routed|reuse:|self-check|eco_derive)" $(ECO_DIR)/patch.log

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

eco-layout: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/timing.txt

ECO_ENV = ECO_START_ODB=$(ECO_START_ODB) ECO_START_SDC=$(ECO_START_SDC) \
  ECO_START_CHAINS=$(abspath $(ECO_START_CHAINS)) ECO_CHAINS=$(ECO_WORK)/scan_chains.txt \
  ECO_LIST=$(abspath $(ECO_LIST)) ECO_RESULTS=$(ECO_RESULTS) ECO_PREFIX=eco1_ \
  ECO_LAYER_RC=$(abspath flow/scripts/layer_rc.tcl) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_FILL_RADIUS=$(ECO_FILL_RADIUS) \
  ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
  ECO_PORT_BUFFER=BUFx4_ASAP7_75t_SL ECO_TIE_HIGH=TIEHIx1_ASAP7_75t_L ECO_TIE_LOW=TIELOx1_ASAP7_75t_L

$(ECO_RESULTS)/6_final.odb: $(ECO_START_ODB) $(ECO_START_SDC) $(abspath $(ECO_START_CHAINS)) $(ECO_LIST) \
                            $(ECO_SCRIPT) flow/scripts/layer_rc.tcl flow/config.mk
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_PNR_DIR)/final.*
	cd $(ECO_PNR_DIR) && $(ECO_PNR_MAKE) vars > /dev/null
	cd $(ECO_PNR_DIR) && . $(ECO_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  $(ECO_ENV) $(PNR_EXE) -exit -no_init -threads $(ECO_ROUTE_THREADS) $(abspath $(ECO_SCRIPT)) \
	  > $(ECO_LOGS)/6_eco.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_eco.log; rm -f $@; exit 1; }
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_final.sdc
	grep "^ECO:" $(ECO_LOGS)/6_eco.log
	test -s $@

# Worst setup and hold before and after, in each mode and corner, on the
# flow's own extraction
ECO_TIMING_RUNS := $(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,SS FF,$(stage)-$(mode)-$(corner))))

$(ECO_PNR_DIR)/timing.txt: $(ECO_RESULTS)/6_final.odb flow/scripts/eco_timing.tcl
	rm -f $@ $@.part
	for run in $(ECO_TIMING_RUNS); do \
	  set -- $$(echo $$run | tr - ' '); \
	  if [ $$1 = before ]; then db=$(ECO_START_ODB); else db=$(ECO_RESULTS)/6_final.odb; fi; \
	  spef=$(ECO_RESULTS)/eco_$$1.spef; \
	  ECO_TECH_TCL=$(abspath $(TECH_DIR))/tech.tcl ECO_DB=$$db ECO_SPEF=$$spef ECO_STAGE=$$1 ECO_CORNER=$$3 \
	    ECO_SDC=$(abspath sdc/$(TOP)_$$2.sdc) $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/scripts/eco_timing.tcl \
	    > $(ECO_LOGS)/timing_$$run.log 2>&1 || { tail -n 20 $(ECO_LOGS)/timing_$$run.log; exit 1; }; \
	  grep "^eco_timing:" $(ECO_LOGS)/timing_$$run.log >> $@.part || exit 1; \
	done
	mv $@.part $@
	cat $@

# The DEF is written from the final database, which keeps the routing
# blockages that reserve M7.
$(ECO_PNR_DIR)/final.def: $(ECO_RESULTS)/6_final.odb flow/scripts/write_final.tcl
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_DEF=$(abspath $@) \
	  $(PNR_WRITE_DEF) flow/scripts/write_final.tcl > $(ECO_LOGS)/6_write_def.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_write_def.log; exit 1; }
	test -s $@

$(ECO_PNR_DIR)/final.gds: $(ECO_RESULTS)/6_final.odb flow/scripts/gds_pins.py
	cd $(ECO_PNR_DIR) && $(ECO_PNR_MAKE) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_gds.log; exit 1; }
	klayout -b -r flow/scripts/gds_pins.py \
	  -rd gds_in=$(ECO_RESULTS)/6_final.gds -rd gds_out=$(abspath $@) \
	  -rd layer_map=$(TECH_PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco1
ECO_CHECK_DIR   ?= $(BUILD)/checks/eco1

.PHONY: signoff-1.1

# The whole sign-off of the ECO, the project's own checks on its layout and
# chains, the floorplan check with the ECO's DEF, and the correlation of
# release 1.0's stages with the ECO against the ECO's sign-off. Release
# 1.0's layout is made first, since the ECO starts from it. All always run,
# and the target fails if any fails.
signoff-1.1: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@$(MAKE) --no-print-directory eco-layout
	@status=0; \
	signoff run signoff/$(TOP)_eco1.toml -j $(PNR_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DIR=$(ECO_CHECK_DIR) \
	  SCAN_DEF=$(ECO_PNR_DIR)/final.def SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt \
	  M7_DEF=$(ECO_PNR_DIR)/final.def CLOCK_DEF=$(ECO_PNR_DIR)/final.def VT_NETLIST=$(ECO_PNR_DIR)/final.def \
	  XRESET_RTL="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr "\n" " ")" || status=1; \
	$(MAKE) --no-print-directory check-floorplan-eco \
	  FLOORPLAN_ECO_DEF=$(ECO_PNR_DIR)/final.def FLOORPLAN_ECO_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory correlation-eco RC_SIGNOFF=$(abspath $(ECO_SIGNOFF_OUT)) || status=1; \
	exit $$status


# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The views of the ECO's database in a folder of their own, timed with the
# parasitics of the ECO's sign-off. make handoff still builds release 1.0's.
.PHONY: handoff-1.1
handoff-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff-1.1 \
	  HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_DEF=$(ECO_PNR_DIR)/final.def \
	  HANDOFF_GDS=$(ECO_PNR_DIR)/final.gds HANDOFF_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt \
	  HANDOFF_PARASITICS=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/%.spef

# ----------------------------------------------------------------------------
# Picture of the ECO
# ----------------------------------------------------------------------------

# The floorplan picture of the ECO's final DEF with its cells marked,
# committed as doc/eco1.png
ECO_MARK := ^(eco1_|u_pld_skid\.(pin_data|held_first|held_second)\[576\]|u_cfg\.dma_error)

.PHONY: picture-eco
picture-eco:
	klayout -b -r flow/scripts/picture_floorplan.py -rd def_path=$(ECO_PNR_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" -rd png=doc/eco1.png -rd png_width=600 \
	  -rd mark='$(ECO_MARK)'
