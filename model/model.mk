# ============================================================================
# model.mk -- Murphi models of the sequencer records
# ============================================================================

MODEL_SRC   := model/murphi
MODEL_BUILD := $(BUILD)/model
MODELS      := seq_msg seq_pipe
RUMUR       ?= rumur
MODEL_CC    ?= cc

# The message model has no clock, so a state with no enabled rule is a
# deadlock. The pipeline model always has a clock edge to take, and checks
# progress with its own watchdog instead.
MODEL_DEADLOCK_seq_msg  := stuck
MODEL_DEADLOCK_seq_pipe := off

.PHONY: model

model: $(MODELS:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 2 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-%: $(MODEL_BUILD)/%
	$< > $<.log 2>&1 || { tail -n 40 $<.log; exit 1; }
	@grep -A2 '^State Space Explored' $<.log | tail -n 1

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%) $(MODELS:%=$(MODEL_BUILD)/%.c)
