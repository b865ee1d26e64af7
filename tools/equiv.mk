# ============================================================================
# equiv.mk -- equivalence of the last netlist with the RTL
# ============================================================================

# The placed netlist once the flow has written one, else the synthesized one
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/placed.v) $(SYNTH_DIR)/$(TOP).v)
EQUIV_THREADS := 4
EQUIV_WALL    := 3600

# eqcheck refuses paths through links, so it runs in the real folder
EQUIV_DIR      = $(realpath $(BUILD))/equiv
EQUIV_LIBS     = $(TECH_SLOW_LIBS) $(TECH_MACRO_LIBS)
EQUIV_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
comma := ,

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(TECH_DIR)/tech.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) -G NUM_PATHS=$$(cat $(SYNTH_DIR)/num_paths) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log; exit $$status
