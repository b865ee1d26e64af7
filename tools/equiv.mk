# ============================================================================
# equiv.mk -- equivalence of the last netlist with the RTL
# ============================================================================

EQUIV_THREADS := 4
EQUIV_WALL    := 3600
EQUIV_GOLDEN_X ?= auto
EQUIV_PLACED  ?= $(BUILD)/pnr/placed.def
EQUIV_SYNTH   ?= $(SYNTH_DIR)/$(TOP).v

# The placed design once the flow has written one newer than synthesis,
# else the synthesized netlist
EQUIV_SOURCE := $(if $(shell test -f $(EQUIV_PLACED) && test $(EQUIV_PLACED) -nt $(EQUIV_SYNTH) && echo placed),$(EQUIV_PLACED),$(EQUIV_SYNTH))

# eqcheck refuses paths through links, so it runs in the real folder with
# its inputs one folder below
EQUIV_DIR      = $(realpath $(BUILD))/equiv
EQUIV_LIBS     = $(TECH_SLOW_LIBS) $(TECH_MACRO_LIBS)
EQUIV_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
comma := ,

.PHONY: equiv

equiv: $(EQUIV_SYNTH) $(TECH_DIR)/tech.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: $(EQUIV_SOURCE) against the RTL"
	gatesyn ref --top $(TOP) -G NUM_PATHS=$$(cat $(SYNTH_DIR)/num_paths) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
ifeq ($(suffix $(EQUIV_SOURCE)),.def)
	printf '%s\n' "read_lef $(TECH_LEF)" \
	  $(foreach lef,$(TECH_CELL_LEFS) $(TECH_MACRO_LEFS),"read_lef $(lef)") \
	  "read_def $(abspath $(EQUIV_SOURCE))" \
	  "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(EQUIV_DIR)/placed.v" \
	  > $(EQUIV_DIR)/placed.tcl
	openroad -no_init -no_splash -exit $(EQUIV_DIR)/placed.tcl > $(EQUIV_DIR)/placed.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/placed.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/netlist.v scan_out
else
	python3 tools/remove_ports.py $(EQUIV_SOURCE) $(EQUIV_DIR)/in/netlist.v scan_out
endif
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@# Where the RTL itself leaves a value open, any value of the netlist
	@# passes there, as in sign-off's own comparison. The places are listed.
	golden_x=$(EQUIV_GOLDEN_X); \
	if [ $$golden_x = auto ]; then \
	  golden_x=free; \
	  if grep -E "^(x|undriven|full_case|parallel_case) " $(EQUIV_DIR)/findings.txt; then golden_x=dont_care; fi; \
	fi; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log; exit $$status
