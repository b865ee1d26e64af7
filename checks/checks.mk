# ============================================================================
# checks.mk -- the project's own checks beside sign-off
# ============================================================================

include flow/tech/tech.mk

CHECK_DIR     ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_LEFS    := $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)
SRAM_MODELS   := $(sort $(wildcard tb/models/*.sv))

.PHONY: checks check-scan check-xreset check-apb-split check-apb-split-5ns check-m7 check-m7-fixture check-vt check-clock

# Every check runs even after another has failed
checks:
	@failed=""; \
	for check in check-scan check-xreset check-apb-split check-apb-split-5ns check-m7 check-m7-fixture check-vt check-clock; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Without a netlist of its own, the check writes one from the DEF
SCAN_DEF     ?= $(BUILD)/pnr/placed.def
SCAN_CHAINS  ?= $(BUILD)/pnr/scan_chains.txt
SCAN_NETLIST ?=
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_GATES    = $(or $(SCAN_NETLIST),$(SCAN_DIR)/netlist.v)

check-scan:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_DEF) || { echo "FAIL  $(SCAN_DEF) is missing"; exit 1; }
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(SCAN_DEF) CHECK_NETLIST=$(SCAN_GATES) \
	  openroad -no_init -no_splash -exit checks/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/netlist.log; echo "FAIL  no netlist from $(SCAN_DEF)"; exit 1; }
endif
	@echo "scan: $(SCAN_GATES) with $(SCAN_CHAINS)"
	@python3 checks/scan_chains.py --netlist $(SCAN_GATES) --chains $(SCAN_CHAINS) \
	  --cells $(TECH_PLATFORM_DIR)/verilog/stdcell --macros $(SRAM_MODELS) --out $(SCAN_DIR); \
	  traced=$$?; \
	  test -s $(SCAN_DIR)/chains.mem || exit 1; \
	  printf "%s\n" $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_GATES) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f; \
	  $(call CHECK_SIM4,scan_shift_tb,$(SCAN_DIR)/files.f,$(CHECK_SIM4_GATES) +chains=$(SCAN_DIR)/chains.mem) \
	    > $(SCAN_DIR)/shift.log 2>&1; \
	  simulated=$$?; \
	  sed -n '/^chain  length/,/^SCAN /p' $(SCAN_DIR)/shift.log; \
	  grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log && [ $$simulated -eq 0 ] && [ $$traced -eq 0 ] \
	    || { grep -q "^SCAN " $(SCAN_DIR)/shift.log || tail -n 20 $(SCAN_DIR)/shift.log; \
	         echo "FAIL  scan shift, log in $(SCAN_DIR)/shift.log"; exit 1; }

# ----------------------------------------------------------------------------
# Control outputs known after reset, four-state RTL simulation
# ----------------------------------------------------------------------------

XRESET_RTL ?= $(sort $(wildcard rtl/*.sv))
XRESET_DIR := $(CHECK_DIR)/xreset

check-xreset:
	@mkdir -p $(XRESET_DIR)
	@printf "%s\n" $(XRESET_RTL) $(SRAM_MODELS) tests/xreset_tb.sv > $(XRESET_DIR)/files.f
	@$(call CHECK_SIM4,xreset_tb,$(XRESET_DIR)/files.f,) > $(XRESET_DIR)/sim.log 2>&1; \
	  simulated=$$?; \
	  sed -n '/^ *output  clock/,/^XRESET /p' $(XRESET_DIR)/sim.log; \
	  grep -q "^XRESET PASS" $(XRESET_DIR)/sim.log && [ $$simulated -eq 0 ] \
	    || { grep -q "^XRESET " $(XRESET_DIR)/sim.log || tail -n 20 $(XRESET_DIR)/sim.log; \
	         echo "FAIL  four-state reset, log in $(XRESET_DIR)/sim.log"; exit 1; }

# ----------------------------------------------------------------------------
# APB crossing at a reset of one domain, four-state RTL simulation
# ----------------------------------------------------------------------------

APB_SPLIT_RTL   ?= rtl/txs_reset_sync.sv rtl/txs_sync.sv rtl/txs_apb.sv
APB_SPLIT_FLAGS ?=
APB_SPLIT_DIR   := $(CHECK_DIR)/apb_split

check-apb-split:
	@mkdir -p $(APB_SPLIT_DIR)
	@printf "%s\n" $(APB_SPLIT_RTL) tests/apb_split_tb.sv > $(APB_SPLIT_DIR)/files.f
	@$(call CHECK_SIM4,apb_split_tb,$(APB_SPLIT_DIR)/files.f,$(APB_SPLIT_FLAGS)) > $(APB_SPLIT_DIR)/sim.log 2>&1; \
	  simulated=$$?; \
	  sed -n '/^ run  case/,/^APB-SPLIT /p' $(APB_SPLIT_DIR)/sim.log; \
	  grep -q "^APB-SPLIT PASS" $(APB_SPLIT_DIR)/sim.log && [ $$simulated -eq 0 ] \
	    || { grep -q "^APB-SPLIT " $(APB_SPLIT_DIR)/sim.log || tail -n 20 $(APB_SPLIT_DIR)/sim.log; \
	         echo "FAIL  APB crossing at a one-domain reset, log in $(APB_SPLIT_DIR)/sim.log"; exit 1; }

# The same at a pclk of 5 ns
check-apb-split-5ns:
	@$(MAKE) --no-print-directory check-apb-split APB_SPLIT_DIR=$(CHECK_DIR)/apb_split_5ns \
	  APB_SPLIT_FLAGS="$(APB_SPLIT_FLAGS) +pclk_ps=5000"

# ----------------------------------------------------------------------------
# M7 tracks left free for the chip
# ----------------------------------------------------------------------------

M7_DEF ?= $(BUILD)/pnr/placed.def

check-m7:
	@echo "m7: $(M7_DEF)"
	@python3 checks/m7_tracks.py --def $(M7_DEF) --lef $(CHECK_LEFS)

# A strap over the reserved tracks must fail the check
check-m7-fixture:
	@mkdir -p $(CHECK_DIR)
	@python3 checks/m7_tracks.py --def tests/cases/m7_strap.def --lef $(TECH_LEF) > $(CHECK_DIR)/m7_fixture.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  2 reserved tracks free" $(CHECK_DIR)/m7_fixture.log; then \
	    echo "PASS  the M7 check refuses tests/cases/m7_strap.def"; \
	  else \
	    cat $(CHECK_DIR)/m7_fixture.log; echo "FAIL  the M7 check no longer refuses tests/cases/m7_strap.def"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# SLVT share of the standard cells
# ----------------------------------------------------------------------------

VT_NETLIST ?= $(BUILD)/synth/$(TOP).v
VT_MAX_PCT ?= 32

check-vt:
	@echo "vt: $(VT_NETLIST)"
	@python3 checks/vt_share.py $(VT_NETLIST) --max-pct $(VT_MAX_PCT)

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

CLOCK_DEF    ?= $(BUILD)/pnr/placed.def
CLOCK_SDC    ?= sdc/$(TOP)_func.sdc
CLOCK_SPEF   ?=
CLOCK_LIBS   ?= $(TECH_SLOW_LIBS) $(TECH_MACRO_LIBS)
CLOCK_RC     ?= $(TECH_PLATFORM_DIR)/setRC.tcl
CLOCK_FANOUT ?= 64
CLOCK_DIR    := $(CHECK_DIR)/clock

check-clock:
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CLOCK_DEF) || { echo "FAIL  $(CLOCK_DEF) is missing"; exit 1; }
	@echo "clock: $(CLOCK_DEF)"
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CLOCK_LIBS)" CHECK_DEF=$(CLOCK_DEF) CHECK_SDC=$(CLOCK_SDC) \
	  CHECK_SPEF="$(CLOCK_SPEF)" CHECK_RC=$(CLOCK_RC) CHECK_TREE_FANOUT=$(CLOCK_FANOUT) \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) checks/clock_report.tcl \
	  > $(CLOCK_DIR)/report.log 2>&1; \
	  status=$$?; \
	  grep -v -e "^\[INFO" -e "^\[WARNING STA-1212\]" $(CLOCK_DIR)/report.log; \
	  [ $$status -eq 0 ] && grep -q "^CLOCK PASS" $(CLOCK_DIR)/report.log
