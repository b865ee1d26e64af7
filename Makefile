# ============================================================================
# Makefile -- build, test and sign-off entry points
# ============================================================================

BUILD ?= build
TOP   := picabo_txs

.PHONY: all lint sim model synth place route signoff handoff ci clean

all: sim

-include tools/tools.mk

# The RTL names the kit's clock gate, whose model the project's own RTL
# simulations take from the kit's cell models at build time
KIT_MODELS := $(BUILD)/models/kit_cells.v
TB_RTL     := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv)) $(KIT_MODELS)
XRESET_RTL := $(sort $(wildcard rtl/*.sv)) $(KIT_MODELS)

$(KIT_MODELS): $(sort $(wildcard rtl/*.sv)) checks/kit_models.py checks/scan_chains.py
	python3 checks/kit_models.py --cells $(TECH_PLATFORM_DIR)/verilog/stdcell --out $@ $(sort $(wildcard rtl/*.sv))

-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk
-include flow/rc.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/release.mk

sim-4state check-xreset: $(KIT_MODELS)

# Landing checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
