# ============================================================================
# handoff.mk -- views of the routed block for chip integration
# ============================================================================

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_SCRIPTS  ?= flow/scripts

# The routed block as the layout flow leaves it, after the hold repair. The
# files are named by absolute path, which no rule of the layout flow makes,
# so the hand-off reads them as they are and never starts a layout run.
# Another release's views are built by naming its files here and a
# HANDOFF_DIR of its own.
HANDOFF_ODB      ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_DEF      ?= $(PNR_WORK)/final.def
HANDOFF_GDS      ?= $(PNR_WORK)/final.gds
HANDOFF_CHAINS   ?= $(PNR_WORK)/scan_chains.txt
HANDOFF_TECH_DIR ?= $(abspath $(TECH_DIR))

# Parasitics that the SDCs' port budgets are measured on and checked with,
# with the corner in place of %. The default is the hand-off's own SPEF, and
# sign-off's extraction ($(SIGNOFF_OUT)/parasitics/%.spef) can be named instead.
HANDOFF_PARASITICS ?= $(HANDOFF_DIR)/spef/$(TOP)_%.spef

HANDOFF_TOOL      = $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SESSION  := $(HANDOFF_SCRIPTS)/handoff_session.tcl
HANDOFF_ENV       = HANDOFF_TECH_TCL=$(HANDOFF_TECH_DIR)/tech.tcl HANDOFF_ODB=$(abspath $(HANDOFF_ODB))

.PHONY: handoff handoff-views handoff-check handoff-pins

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_LAYOUT   := $(addprefix $(HANDOFF_DIR)/layout/$(TOP).,gds def odb)
HANDOFF_LEF      := $(HANDOFF_DIR)/lef/$(TOP).lef
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(TOP)_$(corner).spef)
HANDOFF_NETLIST  := $(HANDOFF_DIR)/verilog/$(TOP).v
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                      $(HANDOFF_DIR)/sdc/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEW_SDC := $(HANDOFF_DIR)/work/$(TOP)_views.sdc
HANDOFF_STRIPES  := $(HANDOFF_DIR)/tech/m7_stripes.txt
HANDOFF_TECH     := $(addprefix $(HANDOFF_DIR)/tech/,tech.mk tech.tcl dont_use.txt m7_reserve.tcl \
                      layer_rc_fit.tcl stage_margins.mk)

handoff-views: $(HANDOFF_LAYOUT) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) \
               $(HANDOFF_DIR)/verilog/scan_chains.txt $(HANDOFF_SDCS) $(HANDOFF_TECH)

# The views are built and held to the block
handoff: handoff-views handoff-check

# ----------------------------------------------------------------------------
# Layout: GDS, DEF and database
# ----------------------------------------------------------------------------

# The GDS is the merged one with the pins on their drawn layers. The
# database is the layout tool's own, and other tools read the DEF.
$(HANDOFF_DIR)/layout/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/layout/$(TOP).def: $(HANDOFF_DEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/layout/$(TOP).odb: $(HANDOFF_ODB)
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract, netlist and reserved M7 stripes
# ----------------------------------------------------------------------------

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_STRIPES) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_layout.tcl \
                                                       flow/tech/m7_reserve.tcl
	mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/tech $(HANDOFF_DIR)/log
	$(HANDOFF_ENV) HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
	  HANDOFF_STRIPES=$(abspath $(HANDOFF_STRIPES)) \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_layout.tcl > $(HANDOFF_DIR)/log/layout.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/log/layout.log; rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST); exit 1; }
	grep "^handoff:" $(HANDOFF_DIR)/log/layout.log

$(HANDOFF_DIR)/verilog/scan_chains.txt: $(HANDOFF_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

handoff_spef = $(subst %,$(1),$(HANDOFF_PARASITICS))

# Each mode's SDC at each corner, with the port budgets as numbers measured
# on the routed block. The sign-off SDCs are not handed on, because they
# take the budgets from the sign-off command's own Tcl.
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(TOP)_$(1)_$(2).sdc: sdc/$(TOP)_$(1).sdc $(HANDOFF_ODB) $(call handoff_spef,$(2)) \
                                         $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl scripts/handoff_sdc.py
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/log
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$(abspath $$<) \
	  HANDOFF_SPEF=$$(abspath $(call handoff_spef,$(2))) \
	  HANDOFF_SDC_EFFECTIVE=$$(abspath $(HANDOFF_DIR)/work/$(TOP)_$(1)_$(2)_effective.sdc) \
	  HANDOFF_SDC_TIMING=$$(abspath $(HANDOFF_DIR)/work/$(TOP)_$(1)_$(2)_timing.jsonl) \
	  $$(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_DIR)/log/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/log/sdc_$(1)_$(2).log; exit 1; }
	grep "^handoff:" $(HANDOFF_DIR)/log/sdc_$(1)_$(2).log
	python3 scripts/handoff_sdc.py --template $$< --out $$@ \
	  --effective $(HANDOFF_DIR)/work/$(TOP)_$(1)_$(2)_effective.sdc \
	  --timing $(HANDOFF_DIR)/work/$(TOP)_$(1)_$(2)_timing.jsonl
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# The timing views are written from the functional SDC with the port driver
# on the data inputs alone. A driver on a clock port would count its delay
# into every arc of the view. The file reads the sign-off command's Tcl, so
# it stays a working file and is not handed on.
$(HANDOFF_VIEW_SDC): sdc/$(TOP)_func.sdc
	mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	test "$$(grep -c '^set_driving_cell' $@)" -eq 1
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@

# ----------------------------------------------------------------------------
# Parasitics and timing views, one session a corner
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/lib/$(TOP)_%.lib $(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(HANDOFF_ODB) $(HANDOFF_VIEW_SDC) \
                                                                   $(HANDOFF_SESSION) \
                                                                   $(HANDOFF_SCRIPTS)/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/log
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_VIEW_SDC)) \
	  HANDOFF_RCX_RULES=$(TECH_PLATFORM_DIR)/rcx_patterns.rules \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/spef/$(TOP)_$*.spef) HANDOFF_LIB=$(abspath $(HANDOFF_DIR)/lib/$(TOP)_$*.lib) \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_views.tcl > $(HANDOFF_DIR)/log/views_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/log/views_$*.log; rm -f $(HANDOFF_DIR)/lib/$(TOP)_$*.lib; exit 1; }
	grep "^handoff:" $(HANDOFF_DIR)/log/views_$*.log

# ----------------------------------------------------------------------------
# Technology set-up for the next block
# ----------------------------------------------------------------------------

# The set-up that the layout was built with. Its list of barred cells is
# found beside the make fragment, wherever the folder is put.
$(HANDOFF_DIR)/tech/tech.mk: $(HANDOFF_TECH_DIR)/tech.mk
	mkdir -p $(@D)
	sed 's|^\(TECH_DONT_USE_FILE *:=\).*$$|\1 $$(dir $$(lastword $$(MAKEFILE_LIST)))dont_use.txt|' $< > $@
	grep -q '^TECH_DONT_USE_FILE *:= $$(dir $$(lastword $$(MAKEFILE_LIST)))dont_use.txt$$' $@

$(HANDOFF_DIR)/tech/tech.tcl $(HANDOFF_DIR)/tech/dont_use.txt: $(HANDOFF_DIR)/tech/%: $(HANDOFF_TECH_DIR)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tech/m7_reserve.tcl $(HANDOFF_DIR)/tech/layer_rc_fit.tcl: $(HANDOFF_DIR)/tech/%: flow/tech/%
	mkdir -p $(@D)
	cp $< $@

# The margins that the layout flow was run with, as make settings
HANDOFF_MARGINS := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CTS_SETUP_MARGIN CTS_HOLD_MARGIN \
                   GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_MACRO_HOLD_MARGIN ECO_HOLD_MARGIN

# Placement repairs no timing, so its margin stands outside the flow's
# settings and is handed on beside them
HANDOFF_PLACE_MARGINS := PLACE_SETUP_MARGIN PLACE_SETUP_RECOVERY

$(HANDOFF_DIR)/tech/stage_margins.mk: flow/config.mk flow/margins.mk
	mkdir -p $(@D)
	{ echo "# Stage timing margins in ps, as the layout flow of $(TOP) used them"; \
	  grep $(foreach name,$(HANDOFF_MARGINS),-e '^export $(name) ') flow/config.mk; \
	  grep $(foreach name,$(HANDOFF_PLACE_MARGINS),-e '^$(name) ') flow/margins.mk | sed 's/^/export /'; } > $@
	test "$$(grep -c '^export' $@)" -eq $(words $(HANDOFF_MARGINS) $(HANDOFF_PLACE_MARGINS))

# ----------------------------------------------------------------------------
# Pins against release 1.1
# ----------------------------------------------------------------------------

# Release 1.2 replaces release 1.1 in the chip as it stands, so the
# abstract's size and pins must equal those of release 1.1's abstract. The
# abstract under test can be pointed elsewhere, to see the check fail.
HANDOFF_PINS_REFERENCE ?= $(BUILD)/handoff-1.1/lef/$(TOP).lef
HANDOFF_PINS_LEF       ?= $(HANDOFF_LEF)
HANDOFF_PINS            = python3 scripts/lef_pins.py --reference $(HANDOFF_PINS_REFERENCE) --lef $(HANDOFF_PINS_LEF)

# Release 1.1's abstract is written by the rule above from its ECO database
# in the release worktree (make release-layout RELEASE=1.1), in a folder of
# its own. The rule is left out when that folder is the one being built.
ifneq ($(abspath $(BUILD)/handoff-1.1/lef/$(TOP).lef),$(abspath $(HANDOFF_LEF)))
$(BUILD)/handoff-1.1/lef/$(TOP).lef: $(HANDOFF_SCRIPTS)/handoff_layout.tcl flow/tech/m7_reserve.tcl
	$(MAKE) --no-print-directory $@ HANDOFF_DIR=$(BUILD)/handoff-1.1 \
	  HANDOFF_ODB=$(abspath $(BUILD)/release-1.1/$(RELEASE_1.1_ODB))
endif

handoff-pins: $(HANDOFF_PINS_LEF) $(HANDOFF_PINS_REFERENCE) scripts/lef_pins.py
	$(HANDOFF_PINS)

# ----------------------------------------------------------------------------
# Own check: timing views and abstract against the routed block
# ----------------------------------------------------------------------------

# The Liberty under test can be pointed elsewhere, to see the check fail on
# a view that is known to be wrong.
HANDOFF_CHECK_DIR  := $(HANDOFF_DIR)/check
HANDOFF_CHECK_LIBS ?= $(HANDOFF_DIR)/lib
HANDOFF_TOLERANCE  ?= 3

# The block's own port timing at one corner, from its SPEF
$(HANDOFF_CHECK_DIR)/ports_%.jsonl: $(HANDOFF_ODB) $(HANDOFF_DIR)/spef/$(TOP)_%.spef $(HANDOFF_VIEW_SDC) \
                                    $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/handoff_ports.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/log
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_VIEW_SDC)) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/spef/$(TOP)_$*.spef) HANDOFF_PORTS=$(abspath $@) \
	  $(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_ports.tcl > $(HANDOFF_DIR)/log/ports_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/log/ports_$*.log; rm -f $@; exit 1; }
	grep "^handoff:" $(HANDOFF_DIR)/log/ports_$*.log

# Port slacks of each mode and corner under the sign-off SDC, and under the
# hand-off SDC being checked, which can be pointed elsewhere too. The latter
# is timed on every check, so that it never stands for another folder's file.
HANDOFF_CHECK_SDCS    ?= $(HANDOFF_DIR)/sdc
HANDOFF_SDC_TOLERANCE ?= 1

.PHONY: handoff-always

define handoff_slacks_rule
$(HANDOFF_CHECK_DIR)/slacks_$(1)_$(2)_$(3).jsonl: $(4) $(HANDOFF_ODB) $(call handoff_spef,$(2)) $(HANDOFF_SESSION) \
                                                $(HANDOFF_SCRIPTS)/handoff_sdc_slacks.tcl $(5)
	mkdir -p $$(@D) $(HANDOFF_DIR)/log
	$$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$(abspath $(4)) \
	  HANDOFF_SPEF=$$(abspath $(call handoff_spef,$(2))) HANDOFF_SLACKS=$$(abspath $$@) \
	  $$(HANDOFF_TOOL) $(HANDOFF_SCRIPTS)/handoff_sdc_slacks.tcl > $(HANDOFF_DIR)/log/slacks_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/log/slacks_$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
	grep "^handoff:" $(HANDOFF_DIR)/log/slacks_$(1)_$(2)_$(3).log
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_slacks_rule,$(mode),$(corner),signoff,sdc/$(TOP)_$(mode).sdc)) \
  $(eval $(call handoff_slacks_rule,$(mode),$(corner),handoff,$(HANDOFF_CHECK_SDCS)/$(TOP)_$(mode)_$(corner).sdc, \
                                    handoff-always))))

HANDOFF_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(HANDOFF_CHECK_DIR)/slacks_$(mode)_$(corner)_signoff.jsonl \
                    $(HANDOFF_CHECK_DIR)/slacks_$(mode)_$(corner)_handoff.jsonl))

# Every comparison runs even after another has failed
handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/ports_$(corner).jsonl \
                 $(HANDOFF_CHECK_LIBS)/$(TOP)_$(corner).lib) \
               $(HANDOFF_LEF) $(HANDOFF_DIR)/layout/$(TOP).def $(HANDOFF_STRIPES) scripts/handoff_check.py \
               $(HANDOFF_SLACKS) scripts/handoff_sdc_check.py $(HANDOFF_PINS_LEF) $(HANDOFF_PINS_REFERENCE) \
               scripts/lef_pins.py
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/handoff_check.py liberty --lib $(HANDOFF_CHECK_LIBS)/$(TOP)_$$corner.lib \
	    --ports $(HANDOFF_CHECK_DIR)/ports_$$corner.jsonl --sdc $(HANDOFF_VIEW_SDC) --corner $$corner \
	    --macros $(TECH_MACROS) --tolerance $(HANDOFF_TOLERANCE) \
	    --notes $(HANDOFF_CHECK_LIBS)/$(TOP)_$${corner}_estimates.txt || status=1; \
	done; \
	python3 scripts/handoff_check.py lef --lef $(HANDOFF_LEF) --def $(HANDOFF_DIR)/layout/$(TOP).def \
	  --stripes $(HANDOFF_STRIPES) || status=1; \
	$(HANDOFF_PINS) || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/handoff_sdc_check.py --mode $$mode --tolerance $(HANDOFF_SDC_TOLERANCE) \
	      --signoff $(HANDOFF_CHECK_DIR)/slacks_$${mode}_$${corner}_signoff.jsonl \
	      --handoff $(HANDOFF_CHECK_DIR)/slacks_$${mode}_$${corner}_handoff.jsonl || status=1; \
	  done; \
	done; \
	exit $$status
