# ============================================================================
# rc.mk -- layer RC correlation and stage timing margins
# ============================================================================

# A routed run's databases and its sign-off output. Either can be pointed at
# a saved copy, which must hold the same file names.
RC_RUN         ?= $(PNR_RESULTS)
RC_SIGNOFF     ?= $(SIGNOFF_OUT)
RC_SPEF        ?= $(RC_SIGNOFF)/parasitics/SS.spef
RC_FACTS       ?= $(RC_SIGNOFF)/timing/func/SS/sta.tsv
RC_RUN_NAME    ?= the run in $(RC_RUN)
RC_COUNT       ?= 1000
RC_THREADS     ?= 4

RC_DIR         := $(BUILD)/rc
RC_FIT         := flow/tech/layer_rc_fit.tcl
RC_PLATFORM_RC  = $(TECH_PLATFORM_DIR)/setRC.tcl
RC_SCRIPTS     := flow/scripts/rc_session.tcl flow/scripts/rc_correlate.tcl
RC_TIMER        = $(PNR_EXE) -exit -no_init -threads $(RC_THREADS)
RC_ENV          = RC_TECH_TCL=$(abspath $(TECH_DIR))/tech.tcl RC_SDC=$(abspath sdc/$(TOP)_func.sdc) \
                  RC_SPEF=$(abspath $(RC_SPEF)) RC_COUNT=$(RC_COUNT)

.PHONY: rc-correlate rc-fit stage-margins

# Runs one timing script: $(call rc_time,SCRIPT,STAGE,DATABASE,RC FILES,EXTRA)
define rc_time
	mkdir -p $(@D)
	$(RC_ENV) RC_STAGE=$(2) RC_DB=$(RC_RUN)/$(3).odb RC_LAYERS="$(4)" RC_OUT=$(abspath $@) $(5) \
	  $(RC_TIMER) $(1) > $(@:.tsv=.log) 2>&1 || { tail -n 20 $(@:.tsv=.log); exit 1; }
endef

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

rc-correlate: $(RC_DIR)/grt_platform_paths.tsv $(RC_DIR)/grt_fitted_paths.tsv
	python3 scripts/rc_fit.py compare --extracted $(RC_DIR)/final_paths.tsv --judge fitted \
	  --estimated platform=$(RC_DIR)/grt_platform_paths.tsv fitted=$(RC_DIR)/grt_fitted_paths.tsv \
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

# The worst setup endpoints at sign-off, timed at each stage as the flow saw
# them, and with the fitted RC at global route
RC_MARGINS := $(RC_DIR)/margins

$(RC_MARGINS)/endpoints.txt: $(RC_FACTS) scripts/rc_margins.py
	mkdir -p $(@D)
	python3 scripts/rc_margins.py endpoints --signoff $(RC_FACTS) --count $(RC_COUNT) > $@

RC_STAGE_DEPS = $(RC_MARGINS)/endpoints.txt flow/scripts/rc_session.tcl flow/scripts/stage_margins.tcl
RC_ENDPOINTS  = RC_ENDPOINTS=$(abspath $(RC_MARGINS)/endpoints.txt)

$(RC_MARGINS)/place.tsv: $(RC_RUN)/3_place.odb $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,place,3_place,$(RC_PLATFORM_RC),$(RC_ENDPOINTS))

$(RC_MARGINS)/cts.tsv: $(RC_RUN)/4_cts.odb $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,cts,4_cts,$(RC_PLATFORM_RC),$(RC_ENDPOINTS))

$(RC_MARGINS)/grt.tsv: $(RC_RUN)/5_1_grt.odb $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,grt,5_1_grt,$(RC_PLATFORM_RC),$(RC_ENDPOINTS))

$(RC_MARGINS)/grt_fitted.tsv: $(RC_RUN)/5_1_grt.odb $(RC_STAGE_DEPS) $(RC_FIT)
	$(call rc_time,flow/scripts/stage_margins.tcl,grt,5_1_grt,$(RC_PLATFORM_RC) $(abspath $(RC_FIT)),$(RC_ENDPOINTS))

# The extracted final layout in the flow's timer, against sign-off's own
$(RC_MARGINS)/final.tsv: $(RC_RUN)/6_final.odb $(RC_SPEF) $(RC_STAGE_DEPS)
	$(call rc_time,flow/scripts/stage_margins.tcl,final,6_final,$(RC_PLATFORM_RC),$(RC_ENDPOINTS))

stage-margins: $(addprefix $(RC_MARGINS)/,place.tsv cts.tsv grt.tsv grt_fitted.tsv final.tsv)
	python3 scripts/rc_margins.py report --signoff $(RC_FACTS) --endpoints $(RC_MARGINS)/endpoints.txt \
	  --stage $(foreach stage,place cts grt grt_fitted final,$(stage)=$(RC_MARGINS)/$(stage).tsv) \
	  > $(RC_MARGINS)/margins.txt; status=$$?; cat $(RC_MARGINS)/margins.txt; exit $$status
