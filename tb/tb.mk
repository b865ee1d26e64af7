# ============================================================================
# tb.mk -- testbench runs and test case generation
# ============================================================================

TB_TOP   := picabo_txs_tb
TB_DIR   := $(BUILD)/verif
TB_FILES := tb/txs_tb_pkg.sv tb/txs_tb_dma.sv tb/txs_tb_apb.sv tb/txs_tb_scoreboard.sv tb/picabo_txs_tb.sv
TB_RTL   ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))
TB_CASES := $(wildcard tests/cases/*.hex)
TB_CLOCK := +period_ns=0.909

# Runs as sign-off names them, with commas between plusargs
TB_RUNS := test=workload test=rate test=latency test=burst test=random,seed=1 test=random,seed=2 \
           test=pending test=park test=race test=core_reset test=apb_reset test=long

# A few runs in four states, where unknown control outputs show
TB_RUNS_4STATE := test=burst test=core_reset test=apb_reset
TB_SEED        ?= 1

TB_EXE := $(call SIM_EXE,$(TB_TOP),$(TB_DIR)/obj)

.PHONY: sim sim-4state cases cases-check tb-always

# A changed file list also rebuilds
$(TB_DIR)/sources.txt: tb-always
	@mkdir -p $(TB_DIR)
	@echo "$(TB_FILES) $(TB_RTL)" | cmp -s - $@ || echo "$(TB_FILES) $(TB_RTL)" > $@

$(TB_EXE): $(TB_FILES) $(TB_RTL) $(TB_DIR)/sources.txt
	@mkdir -p $(TB_DIR)
	$(call SIM_BUILD,$(TB_TOP),$(TB_DIR)/obj,$(TB_FILES) $(TB_RTL)) > $(TB_DIR)/build.log 2>&1 \
	  || { grep -i error $(TB_DIR)/build.log | head -n 20; exit 1; }

# Every run from the project root, as sign-off runs them
sim: $(TB_EXE) $(TB_CASES)
	@mkdir -p $(TB_DIR)/log
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/log/$$run.log; \
	  start=$$(date +%s%N); \
	  $(TB_EXE) $$(echo "+$$run" | sed 's/,/ +/g') $(TB_CLOCK) > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  printf "%-26s %-11s %5d ms\n" "$$run" "$${verdict:-BENCH FAIL}" $$((($$(date +%s%N) - start) / 1000000)); \
	  grep -h "^FIGURE" $$log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed, logs in $(TB_DIR)/log"; exit 1; }

sim-4state: $(TB_CASES)
	@mkdir -p $(TB_DIR)/log4
	@printf "%s\n" $(TB_FILES) $(TB_RTL) > $(TB_DIR)/files.f
	@failed=0; \
	for run in $(TB_RUNS_4STATE); do \
	  log=$(TB_DIR)/log4/$$run.log; \
	  $(call SIM4_RUN,$(TB_TOP),$(TB_DIR)/files.f,$(TB_SEED),$$(echo "+$$run" | sed 's/,/ +/g') $(TB_CLOCK)) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  printf "%-26s %s\n" "$$run" "$${verdict:-BENCH FAIL}"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed, logs in $(TB_DIR)/log4"; exit 1; }

# Test cases are committed with their generator. The mutant patches beside
# them are written by hand and are not the model's.
cases:
	python3 model/txs_model.py --write tests/cases

cases-check:
	@rm -rf $(TB_DIR)/cases-check
	@python3 model/txs_model.py --write $(TB_DIR)/cases-check
	@diff -rq -x '*.def' -x mutants tests/cases $(TB_DIR)/cases-check > /dev/null \
	  || { echo "tests/cases differs from what the model writes; run make cases"; diff -rq -x '*.def' -x mutants tests/cases $(TB_DIR)/cases-check | head; exit 1; }

tb-always:
