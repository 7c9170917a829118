# ----------------------------------------------------------------------------
# equiv.mk : equivalence of the netlists with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR      := $(LEVEL)/equiv
PLACED_NETLIST := $(EQUIV_DIR)/place/sse.v
ROUTED_NETLIST := $(FINAL_DIR)/sse.v

.PHONY: equivalence equivalence-placed equivalence-synth

equivalence:        $(EQUIV_DIR)/route/proved
equivalence-placed: $(EQUIV_DIR)/place/proved
equivalence-synth:  $(EQUIV_DIR)/synth/proved

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

$(PLACED_NETLIST): $(PLACED_DEF) flow/netlist.tcl flow/settings.tcl flow/load.tcl
	@mkdir -p $(dir $@)
	DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$@ \
	  $(PNR_RUN) flow/netlist.tcl > $(dir $@)netlist.log 2>&1 \
	  || { tail -30 $(dir $@)netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The mark is written only on exit 0, so that a difference, a refused input
# or a run out of budget all stop make and leave no pass behind.
EQUIV_INPUTS   := $(NETLIST) $(RTL_FILES) tools/equiv.sh

$(EQUIV_DIR)/place/proved: $(PLACED_NETLIST) $(EQUIV_INPUTS)
	@rm -f $@
	$(EQUIV_RUN) $(PLACED_NETLIST) $(EQUIV_DIR)/place/run $(SYNTH_DIR)/stages $(THREADS) $(RTL_FILES)
	@touch $@

$(EQUIV_DIR)/route/proved: $(FINAL_DEF) $(EQUIV_INPUTS)
	@rm -f $@
	$(EQUIV_RUN) $(ROUTED_NETLIST) $(EQUIV_DIR)/route/run $(SYNTH_DIR)/stages $(THREADS) $(RTL_FILES)
	@touch $@

$(EQUIV_DIR)/synth/proved: $(EQUIV_INPUTS)
	@rm -f $@
	$(EQUIV_RUN) $(NETLIST) $(EQUIV_DIR)/synth/run $(SYNTH_DIR)/stages $(THREADS) $(RTL_FILES)
	@touch $@
