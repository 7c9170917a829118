# ----------------------------------------------------------------------------
# eco.mk : release 1.1 as an ECO on release 1.0's layout
# ----------------------------------------------------------------------------

# Release 1.0's database is read and never written. Its files are hashed
# into the stamps but are no prerequisites, so that make never tries to
# rebuild them from here. The paths are spelled out because the checks of
# the ECO run with LEVEL set to the ECO's own folder.
ECO_START        := build/sse
ECO_START_SYNTH  := $(ECO_START)/synth/sse.v
ECO_START_NET    := $(ECO_START)/final/sse.v
ECO_START_ODB    := $(ECO_START)/route/sse.odb
ECO_START_CHAINS := $(ECO_START)/final/sse.chains

# The patched sources come from realign.mk, which make reads after this
# file; ECO_SRC may name another tree of the same layout
ECO_DIR := build/realign
ECO_SRC ?= $(ECO_DIR)/src

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CONES_DIR := $(ECO_DIR)/cones
ECO_EDIT_DIR  := $(ECO_DIR)/edit
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DIR := $(ECO_DIR)/final

ECO_NETLIST := $(ECO_SYNTH_DIR)/sse.v
ECO_PATCH   := $(ECO_CONES_DIR)/patch.txt
ECO_EDITED  := $(ECO_EDIT_DIR)/sse.odb
ECO_ROUTED  := $(ECO_ROUTE_DIR)/sse.odb
ECO_DEF     := $(ECO_FINAL_DIR)/sse.def
ECO_GDS     := $(ECO_FINAL_DIR)/sse.gds

# Libraries of the slow corner, for the cells' functions and the SRAM pins
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS    := $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
    AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(ECO_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_256x256,$(ECO_LIB_DIR)/$(macro).lib)

.PHONY: realign-synth realign-cones realign-eco realign-gds

realign-synth: $(ECO_NETLIST)
realign-cones: $(ECO_PATCH)
realign-eco:   $(ECO_DEF)
realign-gds:   $(ECO_GDS)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# The RTL list is read when the stamp is made, since the tree may not exist
# when make parses this file
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/tree.sha FORCE
	$(call stamp,$(ECO_SRC)/rtl/*.sv $(FLOW_SDC) tools/synth.tcl)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rtl=$(ECO_SRC)/rtl; $(SYNTH_RUN) $(ECO_SYNTH_DIR) $(THREADS) $(FLOW_SDC) \
	  $$rtl/sse_pkg.sv $$(ls $$rtl/*.sv | grep -v '/sse_pkg\.sv$$') > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(ECO_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

ECO_EQUIV_RUN := bash tools/eco_equiv.sh
ECO_ROUNDS    := 3

$(ECO_CONES_DIR)/inputs.sha: $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_START_SYNTH) $(ECO_START_NET) scripts/eco_cones.py tools/eco_equiv.sh)

# Patterns miss differences that few inputs reach, so every round proves the
# start's netlist with the new cones against the new netlist. The points
# that the proof finds different join the changed roots of the next round.
# Only a proof that ends in 0 ends the loop.
$(ECO_PATCH): $(ECO_CONES_DIR)/inputs.sha
	@rm -f $@ $(ECO_CONES_DIR)/proven.txt
	@touch $(ECO_CONES_DIR)/proven.txt
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "cones: round $$round"; \
	  python3 scripts/eco_cones.py --old $(ECO_START_SYNTH) --new $(ECO_NETLIST) --layout $(ECO_START_NET) \
	    --lib $(ECO_LIBS) \
	    --extra-roots $(ECO_CONES_DIR)/proven.txt --out $(ECO_CONES_DIR) > $(ECO_CONES_DIR)/cones.log 2>&1 \
	    || { tail -20 $(ECO_CONES_DIR)/cones.log; rm -f $@; exit 1; }; \
	  status=0; $(ECO_EQUIV_RUN) $(ECO_NETLIST) $(ECO_CONES_DIR)/proof.v $(ECO_CONES_DIR)/proof $(THREADS) \
	    > $(ECO_CONES_DIR)/proof.log 2>&1 || status=$$?; \
	  if [ $$status = 0 ]; then cat $(ECO_CONES_DIR)/cones.log; exit 0; fi; \
	  if [ $$status != 1 ] && [ $$status != 2 ] || [ ! -s $(ECO_CONES_DIR)/proof/failing.txt ]; then \
	    tail -20 $(ECO_CONES_DIR)/proof.log; rm -f $@; exit 1; fi; \
	  cat $(ECO_CONES_DIR)/proof/failing.txt >> $(ECO_CONES_DIR)/proven.txt; \
	done; \
	echo "cones: still different after $(ECO_ROUNDS) rounds"; rm -f $@; exit 1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO_EDIT_INPUTS   = $(ECO_PATCH) $(ECO_START_ODB) $(ECO_START_CHAINS) $(FLOW_SDC) $(TEST_SDC) $(LAYOUT_HOOKS) \
  $(addprefix flow/,settings.tcl load.tcl eco_edit.tcl)
ECO_ROUTE_INPUTS  = $(ECO_EDITED) $(ECO_EDIT_DIR)/added.txt $(ECO_EDIT_DIR)/dont_touch.txt $(FLOW_SDC) $(TEST_SDC) $(LAYOUT_HOOKS) \
  $(addprefix flow/,settings.tcl load.tcl eco_held_route.tcl eco_route.tcl) scripts/def_splice.py
ECO_FINISH_INPUTS = $(ECO_ROUTED) $(ECO_EDIT_DIR)/sse.chains $(FLOW_SDC) $(TEST_SDC) $(LAYOUT_HOOKS) \
  $(addprefix flow/,settings.tcl load.tcl supply.tcl finish.tcl)

$(ECO_EDIT_DIR)/inputs.sha: $(ECO_PATCH) FORCE
	$(call stamp,$(ECO_EDIT_INPUTS))

$(ECO_ROUTE_DIR)/inputs.sha: $(ECO_EDITED) FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS))

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_ROUTED) FORCE
	$(call stamp,$(ECO_FINISH_INPUTS))

$(ECO_FINAL_DIR)/gds.sha: $(ECO_DEF) FORCE
	$(call stamp,$(ECO_DEF) flow/gds.py)

# New cones, removed registers, placement, clock and scan, global route
$(ECO_EDITED): $(ECO_EDIT_DIR)/inputs.sha
	START_ODB=$(ECO_START_ODB) START_CHAINS=$(ECO_START_CHAINS) ECO_PATCH=$(ECO_PATCH) RESULTS=$(ECO_EDIT_DIR) \
	  SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) \
	  SCAN_CHAINS=$(ECO_EDIT_DIR)/sse.chains THREADS=$(THREADS) \
	  $(PNR_RUN) flow/eco_edit.tcl > $(ECO_EDIT_DIR)/edit.log 2>&1 \
	  || { tail -30 $(ECO_EDIT_DIR)/edit.log; exit 1; }
	@grep -E "^eco edit" $(ECO_EDIT_DIR)/edit.log

# Detailed route of the changed nets with every other wire held, the splice
# of their wiring into the edited layout, and repair on extracted wires
$(ECO_ROUTED): $(ECO_ROUTE_DIR)/inputs.sha
	EDIT_ODB=$(ECO_EDITED) RESULTS=$(ECO_ROUTE_DIR) THREADS=$(THREADS) LOG_FILE=$(ECO_ROUTE_DIR)/held.log \
	  $(PNR_RUN) flow/eco_held_route.tcl > $(ECO_ROUTE_DIR)/held.log 2>&1 \
	  || { tail -30 $(ECO_ROUTE_DIR)/held.log; exit 1; }
	@grep -E "^eco held route" $(ECO_ROUTE_DIR)/held.log
	python3 scripts/def_splice.py --held $(ECO_ROUTE_DIR)/edited.def --routed $(ECO_ROUTE_DIR)/held.def \
	  --out $(ECO_ROUTE_DIR)/routed.def
	ROUTED_DEF=$(ECO_ROUTE_DIR)/routed.def ADDED_CELLS=$(ECO_EDIT_DIR)/added.txt \
	  DONT_TOUCH_CELLS=$(ECO_EDIT_DIR)/dont_touch.txt SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) \
	  RESULTS=$(ECO_ROUTE_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/route.log 2>&1 \
	  || { tail -30 $(ECO_ROUTE_DIR)/route.log; exit 1; }
	@grep -E "^eco route|^worst slack" $(ECO_ROUTE_DIR)/route.log

# Fillers, checks and views as release 1.0's finish stage
$(ECO_DEF): $(ECO_FINAL_DIR)/inputs.sha
	ROUTED_ODB=$(ECO_ROUTED) SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) RESULTS=$(ECO_FINAL_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/finish.tcl > $(ECO_FINAL_DIR)/finish.log 2>&1 \
	  || { tail -30 $(ECO_FINAL_DIR)/finish.log; exit 1; }
	cp $(ECO_EDIT_DIR)/sse.chains $(ECO_FINAL_DIR)/sse.chains
	@grep -E "^wiring faults|^unrouted|^Design area|^worst slack|^tns" $(ECO_FINAL_DIR)/finish.log

$(ECO_GDS): $(ECO_FINAL_DIR)/gds.sha
	DEF_FILE=$(ECO_DEF) GDS_FILE=$@ LEF_FILES="$(LAYOUT_LEFS)" CELL_GDS="$(LAYOUT_GDS)" \
	  $(PYTHON_EXE) flow/gds.py

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

.PHONY: realign-equivalence realign-chains realign-timing

# The routed netlist against the patched RTL in two proofs: register by
# register against the new synthesized netlist, whose gate names it does
# not share, and that netlist against the RTL. A direct proof finds no
# relation between the registers, since the synthesis hints name other
# gates.
realign-equivalence: $(ECO_DEF)
	$(ECO_EQUIV_RUN) $(ECO_NETLIST) $(ECO_FINAL_DIR)/sse.v $(ECO_DIR)/equiv/layout $(THREADS) functional \
	  > $(ECO_DIR)/equiv/layout.log 2>&1 || { tail -20 $(ECO_DIR)/equiv/layout.log; exit 1; }
	@grep -h "Verdict" $(ECO_DIR)/equiv/layout/equiv.log
	rtl=$(ECO_SRC)/rtl; $(EQUIV_RUN) $(ECO_NETLIST) $(ECO_DIR)/equiv/synth $(ECO_SYNTH_DIR)/stages $(THREADS) \
	  $$rtl/sse_pkg.sv $$(ls $$rtl/*.sv | grep -v '/sse_pkg\.sv$$') > $(ECO_DIR)/equiv/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/equiv/synth.log; exit 1; }
	@grep -h "Verdict" $(ECO_DIR)/equiv/synth/equiv.log

realign-chains: $(ECO_DEF)
	$(MAKE) --no-print-directory chain-check NETLIST_FINAL=$(ECO_FINAL_DIR)/sse.v CHAINS_FINAL=$(ECO_FINAL_DIR)/sse.chains

# Slack of each mode and corner on the flow's extraction, release 1.0 beside
# the ECO
ECO_TIMING_MODES := func shift capture
ECO_TIMING       := $(foreach layout,start eco,$(foreach mode,$(ECO_TIMING_MODES),$(ECO_DIR)/check/timing_$(layout)_$(mode).txt))

realign-timing: $(ECO_DEF)
	@mkdir -p $(ECO_DIR)/check
	@for layout in start eco; do \
	  final=$$([ $$layout = start ] && echo $(ECO_START)/final || echo $(ECO_FINAL_DIR)); \
	  for mode in $(ECO_TIMING_MODES); do \
	    out=$(ECO_DIR)/check/timing_$${layout}_$$mode.txt; \
	    MODE=$$mode FINAL_ODB=$$final/sse.odb SPEF_FILE=$$final/sse.spef \
	      $(PNR_RUN) scripts/mode_timing.tcl > $$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
	    sed -n '/^mode /,$$p' $$out.log > $$out; \
	  done; \
	done
	@grep -h -v "^mode " $(ECO_TIMING)
