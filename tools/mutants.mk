# ============================================================================
# mutants.mk -- equivalence proofs of surviving RTL mutants
# ============================================================================

MUTANT_CASES   ?= $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_CONTROL ?= $(sort $(wildcard tests/cases/mutants/control/*.patch))
MUTANT_DIR     ?= $(BUILD)/mutant_proofs
MUTANT_WALL    ?= 1800
MUTANT_THREADS := 4

MUTANT_ENV = MUTANT_TOP=$(TOP) MUTANT_RTL="$(SYNTH_RTL)" MUTANT_PARAMS="-G NUM_PATHS=$(NUM_PATHS)" \
             MUTANT_LIBS="$(TECH_MACRO_LIBS)" MUTANT_WALL=$(MUTANT_WALL) MUTANT_THREADS=$(MUTANT_THREADS)

.PHONY: mutant-proofs mutant-proofs-control

# Every survivor must be proved equal to the RTL. Each proof runs to its
# verdict even when an earlier one failed, and only eqcheck's exit 0 counts.
mutant-proofs: $(TECH_DIR)/tech.mk
	rm -rf $(MUTANT_DIR)/golden $(MUTANT_DIR)/summary.txt
	$(MUTANT_ENV) tools/mutant_proof.sh --golden $(MUTANT_DIR)/golden
	@failed=0; \
	for patch in $(MUTANT_CASES); do \
	  name=$$(basename $$patch .patch); \
	  echo "mutant-proofs: $$name"; \
	  $(MUTANT_ENV) tools/mutant_proof.sh $(MUTANT_DIR)/golden $$patch $(MUTANT_DIR)/$$name; \
	  status=$$?; \
	  echo "$$name $$(cat $(MUTANT_DIR)/$$name/status 2>/dev/null || echo "$$status -")" >> $(MUTANT_DIR)/summary.txt; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ -n "$(MUTANT_CASES)" ] || { echo "mutant-proofs: no patch in tests/cases/mutants"; failed=1; }; \
	echo "mutant-proofs: case, exit status, seconds"; cat $(MUTANT_DIR)/summary.txt 2>/dev/null; \
	exit $$failed

# A mutant that the bench catches must not prove equal, or the job proves
# nothing. Here only a difference found (exit 1) passes.
mutant-proofs-control: $(TECH_DIR)/tech.mk
	rm -rf $(MUTANT_DIR)/control
	$(MUTANT_ENV) tools/mutant_proof.sh --golden $(MUTANT_DIR)/control/golden
	@failed=0; \
	for patch in $(MUTANT_CONTROL); do \
	  name=$$(basename $$patch .patch); \
	  echo "mutant-proofs-control: $$name"; \
	  $(MUTANT_ENV) tools/mutant_proof.sh $(MUTANT_DIR)/control/golden $$patch $(MUTANT_DIR)/control/$$name; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$name: difference found, as it must be"; \
	  else echo "$$name: exit $$status, where a difference was due"; failed=1; fi; \
	done; \
	[ -n "$(MUTANT_CONTROL)" ] || { echo "mutant-proofs-control: no patch in tests/cases/mutants/control"; failed=1; }; \
	exit $$failed
