# ============================================================================
# synth.mk -- synthesis with gatesyn
# ============================================================================

include flow/tech/tech.mk

NUM_PATHS     ?= 6
SYNTH_THREADS := 4
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_RTL     ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC     ?= sdc/$(TOP)_func.sdc
SYNTH_SDC_ALL ?= $(wildcard sdc/$(TOP)_*.sdc)
SYNTH_RESETS  := rst_n presetn

.PHONY: synth synth-force

synth: $(SYNTH_DIR)/$(TOP).v

# A change of parameter alone also starts a new run
$(SYNTH_DIR).params: synth-force
	@mkdir -p $(dir $@)
	@echo "NUM_PATHS=$(NUM_PATHS)" | cmp -s - $@ || echo "NUM_PATHS=$(NUM_PATHS)" > $@

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_RTL) $(SYNTH_SDC_ALL) tools/synth.tcl $(TECH_DIR)/tech.mk $(SYNTH_DIR).params
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_TECH=$(TECH_DIR)/tech.tcl SYNTH_SDC=$(SYNTH_SDC) SYNTH_FILES="$(SYNTH_RTL)" \
	SYNTH_RESETS="$(SYNTH_RESETS)" NUM_PATHS=$(NUM_PATHS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	echo $(NUM_PATHS) > $(SYNTH_DIR)/num_paths
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(TOP).sdc
	cp $(SYNTH_SDC_ALL) $(SYNTH_DIR)/
	grep -E "FLOW-040|SEQ-011|synth:" $(SYNTH_DIR)/synth.log
