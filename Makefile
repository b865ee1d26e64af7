# ============================================================================
# Makefile -- build, test and sign-off entry points
# ============================================================================

BUILD ?= build
TOP   := picabo_txs

.PHONY: all lint sim model synth place route signoff handoff ci clean

all: sim

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk
-include flow/rc.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/release.mk

# Landing checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
