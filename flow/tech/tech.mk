# ============================================================================
# tech.mk -- technology set-up generated from the installed kit
# ============================================================================

ifndef TECH_DIR
TECH_DIR := $(BUILD)/tech

.PHONY: tech

tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: flow/tech/make_tech.py
	python3 flow/tech/make_tech.py --out $(TECH_DIR)

-include $(TECH_DIR)/tech.mk
endif
