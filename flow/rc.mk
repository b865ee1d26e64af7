# ============================================================================
# rc.mk -- layer RC correlation and stage timing margins
# ============================================================================

# A routed run's databases and its sign-off output. Either can be pointed at
# a saved copy, which must hold the same file names. Note that the flow's
# own results folder, named by its absolute path, brings in the layout
# rules, so a clock-tree script newer than 4_cts.odb would start the layout
# again; a relative path to it is read as it stands.
RC_RUN         ?= $(PNR_RESULTS)
RC_LOGS        ?= $(subst /results/,/logs/,$(RC_RUN))
RC_SIGNOFF     ?= $(SIGNOFF_OUT)
RC_SPEF        ?= $(RC_SIGNOFF)/parasitics/SS.spef
RC_RUN_NAME    ?= the run in $(RC_RUN)
RC_COUNT       ?= 1000
RC_THREADS     ?= 4
RC_DIR         ?= $(BUILD)/rc

# An ECO layout timed on the stages of the run that it started from. Ends
# and paths of cells that the start's DEF lacks, and those that can pass
# through a net that the ECO added or reconnected, are judged at the ECO's
# own stage alone. Empty on a run of the flow.
RC_START_DEF   ?=
RC_FINAL_DEF   ?=
RC_NAMES       ?=
RC_ECO_ARGS     = $(if $(RC_START_DEF),--start-def $(RC_START_DEF) --final-def $(RC_FINAL_DEF))

RC_FIT         := flow/tech/layer_rc_fit.tcl
RC_PLATFORM_RC  = $(TECH_PLATFORM_DIR)/setRC.tcl
RC_RULES        = $(TECH_PLATFORM_DIR)/rcx_patterns.rules
RC_SCRIPTS     := flow/scripts/rc_session.tcl flow/scripts/rc_correlate.tcl
RC_TIMER        = $(PNR_EXE) -exit -no_init -threads $(RC_THREADS)
RC_ENV          = RC_TECH_TCL=$(abspath $(TECH_DIR))/tech.tcl RC_SDC=$(abspath sdc/$(TOP)_func.sdc) \
                  RC_SPEF=$(abspath $(RC_SPEF)) RC_COUNT=$(RC_COUNT)

.PHONY: correlation rc-correlate rc-fit stage-margins placed-timing hold-buffers

# Runs one timing script: $(call rc_time,SCRIPT,STAGE,DATABASE,RC FILES,EXTRA)
define rc_time
	mkdir -p $(@D)
	$(RC_ENV) RC_STAGE=$(2) RC_DB=$(RC_RUN)/$(3).odb RC_LAYERS="$(4)" RC_OUT=$(abspath $@) $(5) \
	  $(RC_TIMER) $(1) > $(@:.tsv=.log) 2>&1 || { tail -n 20 $(@:.tsv=.log); exit 1; }
endef

# ----------------------------------------------------------------------------
# Both correlations on a routed run and its sign-off
# ----------------------------------------------------------------------------

# Each part runs even when another fails, and the target fails if any does.
correlation:
	@status=0; \
	$(MAKE) --no-print-directory rc-correlate || status=1; \
	$(MAKE) --no-print-directory stage-margins || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Path correlation at global route
# ----------------------------------------------------------------------------

# The worst setup paths with the extracted parasitics, then the same
# endpoint and startpoint pairs with the global-route estimates
$(RC_DIR)/final_paths.tsv: $(RC_RUN)/6_final.odb $(RC_SPEF) $(RC_SCRIPTS)
	$(call rc_time,flow/scripts/rc_correlate.tcl,final,6_final,$(RC_PLATFORM_RC))

$(RC_DIR)/grt_platform_paths.tsv: $(RC_RUN)/5_1_grt.odb $(RC_DIR)/final_paths.tsv
	$(call rc_time,flow/scripts/rc_correlate.tcl,grt,5_1_grt,$(RC_PLATFORM_RC),RC_PAIRS=$(abspath $(RC_DIR)/final_paths.tsv))

$(RC_DIR)/grt_fitted_paths.tsv: $(RC_RUN)/5_1_grt.odb $(RC_DIR)/final_paths.tsv $(RC_FIT)
	$(call rc_time,flow/scripts/rc_correlate.tcl,grt,5_1_grt,$(RC_PLATFORM_RC) $(abspath $(RC_FIT)),RC_PAIRS=$(abspath $(RC_DIR)/final_paths.tsv))

# The hold ECO on the routed database adds buffers and reconnects nets
# after global route, so a path through its changes has no estimate there.
# Such paths leave the figures and are listed, as an ECO layout's are. An
# ECO that found nothing to repair keeps the routed database, and then no
# path leaves.
RC_HOLD_ECO_ARGS = --start-def $(RC_RUN)/6_final_routed.def --final-def $(RC_RUN)/6_final.def --unchanged-ok

rc-correlate: $(RC_DIR)/grt_platform_paths.tsv $(RC_DIR)/grt_fitted_paths.tsv
	python3 scripts/rc_fit.py compare --extracted $(RC_DIR)/final_paths.tsv --judge fitted --count $(RC_COUNT) \
	  --estimated platform=$(RC_DIR)/grt_platform_paths.tsv fitted=$(RC_DIR)/grt_fitted_paths.tsv \
	  $(or $(RC_ECO_ARGS),$(RC_HOLD_ECO_ARGS)) --arcs $(RC_SIGNOFF)/timing/func/SS/sta.tsv \
	  > $(RC_DIR)/correlation.txt; status=$$?; cat $(RC_DIR)/correlation.txt; exit $$status

# ----------------------------------------------------------------------------
# Layer RC fit
# ----------------------------------------------------------------------------

# Estimates with one layer at unit values each give the nets' lengths by
# layer, against which the extracted nets are fitted. The fit is written
# into the source tree, so it runs only when asked for.
$(RC_DIR)/probes/via.spef: $(RC_RUN)/5_1_grt.odb flow/scripts/rc_probe.tcl
	mkdir -p $(@D)
	RC_TECH_TCL=$(abspath $(TECH_DIR))/tech.tcl RC_DB=$(RC_RUN)/5_1_grt.odb RC_LAYERS=$(RC_PLATFORM_RC) \
	  RC_PROBE_DIR=$(abspath $(@D)) $(RC_TIMER) flow/scripts/rc_probe.tcl > $(@D)/probe.log 2>&1 \
	  || { tail -n 20 $(@D)/probe.log; exit 1; }

rc-fit: $(RC_DIR)/probes/via.spef $(RC_DIR)/final_paths.tsv
	python3 scripts/rc_fit.py fit --probes $(RC_DIR)/probes --extracted $(RC_SPEF) \
	  --paths $(RC_DIR)/final_paths.tsv --setup $(RC_PLATFORM_RC) --run "$(RC_RUN_NAME)" --out $(RC_FIT)

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Every endpoint is timed at each stage in each sign-off mode and corner,
# as the flow saw it: placement and clock tree from the placement estimate,
# global route from its estimate with the fitted RC, and the hold ECO from
# the flow's own extraction of the final layout. The stage "final" (sign-off's
# SPEF in the flow's timer) can be added to separate timer from extraction.
RC_MARGINS  := $(RC_DIR)/margins
RC_HOLD     := $(RC_DIR)/hold_buffers
RC_STAGES   ?= place cts grt eco
RC_MODES    := func shift
RC_CORNERS  := SS FF

RC_STAGE_DEPS = flow/scripts/rc_session.tcl flow/scripts/stage_margins.tcl
rc_mode       = $(word 1,$(subst _, ,$*))
rc_corner     = $(word 2,$(subst _, ,$*))
RC_VIEW       = RC_SDC=$(abspath sdc/$(TOP)_$(rc_mode).sdc) RC_CORNER=$(rc_corner)

$(RC_MARGINS)/place/%.tsv: $(RC_RUN)/3_place.odb $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,place,3_place,$(RC_PLATFORM_RC),$(RC_VIEW))

$(RC_MARGINS)/cts/%.tsv: $(RC_RUN)/4_cts.odb $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,cts,4_cts,$(RC_PLATFORM_RC),$(RC_VIEW))

$(RC_MARGINS)/grt/%.tsv: $(RC_RUN)/5_1_grt.odb $(RC_FIT) $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,grt,5_1_grt,$(RC_PLATFORM_RC) $(abspath $(RC_FIT)),$(RC_VIEW))

# The hold ECO's view: the same extraction rules and corner as its own
$(RC_MARGINS)/eco.spef: $(RC_RUN)/6_final.odb flow/scripts/rc_extract.tcl
	mkdir -p $(@D)
	RC_TECH_TCL=$(abspath $(TECH_DIR))/tech.tcl RC_DB=$(RC_RUN)/6_final.odb RC_LAYERS=$(RC_PLATFORM_RC) \
	  RC_RULES=$(RC_RULES) RC_OUT=$(abspath $@) $(RC_TIMER) flow/scripts/rc_extract.tcl \
	  > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

$(RC_MARGINS)/eco/%.tsv: $(RC_RUN)/6_final.odb $(RC_MARGINS)/eco.spef $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,eco,6_final,$(RC_PLATFORM_RC),$(RC_VIEW) RC_SPEF=$(abspath $(RC_MARGINS)/eco.spef))

$(RC_MARGINS)/final/%.tsv: $(RC_RUN)/6_final.odb $(RC_SIGNOFF)/parasitics/SS.spef $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,final,6_final,$(RC_PLATFORM_RC),$(RC_VIEW) RC_SPEF=$(abspath $(RC_SIGNOFF)/parasitics/$(rc_corner).spef))

RC_STAGE_FILES = $(foreach stage,$(RC_STAGES),$(foreach mode,$(RC_MODES),$(foreach corner,$(RC_CORNERS),\
                   $(RC_MARGINS)/$(stage)/$(mode)_$(corner).tsv)))

# The flow's margins, and the placement margin that no step of the flow reads
include flow/margins.mk

RC_SETTINGS := flow/config.mk flow/margins.mk

# Margins can be tried before they go into the flow's settings, for example
# RC_MARGIN_ARGS="--margin GRT_SETUP_MARGIN=10".
# The setup rows before global route and the hold ECO leave out the ends
# that those stages' hold buffers pad, found from each database's hold
# buffers and the final DEF
RC_PADDED_STAGES := place=3_place cts=4_cts grt=5_1_grt
RC_PADDED_FILES   = $(RC_HOLD)/6_final.tsv $(foreach item,$(RC_PADDED_STAGES),$(RC_HOLD)/$(lastword $(subst =, ,$(item))).tsv)
RC_PADDED_ARGS    = --final-def $(RC_RUN)/6_final.def --hold-final $(RC_HOLD)/6_final.tsv \
                    --hold-stage $(foreach item,$(RC_PADDED_STAGES),$(subst =,=$(RC_HOLD)/,$(item)).tsv)

stage-margins: $(RC_STAGE_FILES) $(if $(RC_START_DEF),,$(RC_PADDED_FILES))
	python3 scripts/rc_margins.py report --signoff $(RC_SIGNOFF)/timing --stages $(RC_MARGINS) \
	  --stage $(RC_STAGES) --mode $(RC_MODES) --corner $(RC_CORNERS) --count $(RC_COUNT) \
	  --config $(RC_SETTINGS) --run "$(RC_RUN_NAME)" $(RC_MARGIN_ARGS) \
	  $(if $(RC_START_DEF),$(RC_ECO_ARGS),$(RC_PADDED_ARGS)) \
	  $(if $(RC_START_DEF),--eco-ends $(RC_MARGINS)/eco_ends.tsv) $(if $(RC_NAMES),--name $(RC_NAMES)) \
	  > $(RC_MARGINS)/margins.txt; status=$$?; cat $(RC_MARGINS)/margins.txt; exit $$status

# ----------------------------------------------------------------------------
# Placed timing against the placement margin
# ----------------------------------------------------------------------------

# The placement stage's own view at SS, where setup is closest, so CI needs
# only the placed database and no sign-off.
PLACED_VIEW := func_SS

placed-timing: $(RC_MARGINS)/place/$(PLACED_VIEW).tsv
	python3 scripts/rc_margins.py placed --timing $< --view "$(subst _, ,$(PLACED_VIEW))" \
	  --config $(RC_SETTINGS) --run "$(RC_RUN_NAME)" $(RC_MARGIN_ARGS) \
	  > $(RC_MARGINS)/placed.txt; status=$$?; cat $(RC_MARGINS)/placed.txt; exit $$status

# ----------------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------------

# Each database's hold buffers with the ends that they reach; a stage's own
# buffers are those that its database adds to the one before.
RC_HOLD_DBS := place=3_place cts=4_cts grt=5_1_grt routed=6_final_routed eco=6_final
RC_HOLD_LOGS = cts=$(RC_LOGS)/4_1_cts.log grt=$(RC_LOGS)/5_1_grt.log eco=$(RC_LOGS)/6_eco.log

$(RC_HOLD)/%.tsv: $(RC_RUN)/%.odb flow/scripts/rc_hold_buffers.tcl
	mkdir -p $(@D)
	RC_DB=$< RC_OUT=$(abspath $@) $(RC_TIMER) flow/scripts/rc_hold_buffers.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 20 $(@:.tsv=.log); exit 1; }

hold-buffers: $(foreach db,$(RC_HOLD_DBS),$(RC_HOLD)/$(lastword $(subst =, ,$(db))).tsv)
	python3 scripts/hold_buffers.py --run "$(RC_RUN_NAME)" --log $(RC_HOLD_LOGS) $(if $(RC_NAMES),--name $(RC_NAMES)) \
	  --stage $(foreach db,$(RC_HOLD_DBS),$(subst =,=$(RC_HOLD)/,$(db)).tsv) \
	  > $(RC_HOLD)/hold_buffers.txt; status=$$?; cat $(RC_HOLD)/hold_buffers.txt; exit $$status
