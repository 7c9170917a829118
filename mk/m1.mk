# ----------------------------------------------------------------------------
# m1.mk : release 2.1, a metal-only ECO on release 2.0's layout
# ----------------------------------------------------------------------------

# Release 2.1's sources are release 2.0's patched sources with the patches
# of eco/m1/ on top, in a copy. Release 2.0's tree, scripts and layout are
# read and never written.

include tools/m1.mk
M1          := build/sse_1g25_m1
M1_SRC      := $(M1)/src
M1_BASE     := build/sse_1g25/src
M1_PATCHES   = $(sort $(wildcard eco/m1/*.patch))
M1_DESIGN   := eco/m1/design.json
M1_CONFIG   := signoff/sse_1g25_m1.toml
M1_RTL       = $(M1_SRC)/rtl/sse_pkg.sv $(filter-out %/sse_pkg.sv,$(sort $(wildcard $(M1_SRC)/rtl/*.sv)))
M1_CHECK_OUT := build/checks/m1

.PHONY: m1-src m1-bench m1-function m1-xcheck m1-unit

m1-src: $(M1_SRC)/tree.sha

$(M1)/src.inputs.sha: $(M1_BASE)/tree.sha FORCE
	$(call stamp,$(M1_BASE)/tree.sha $(M1_PATCHES))

$(M1_SRC)/tree.sha: $(M1)/src.inputs.sha
	rm -rf $(M1_SRC)
	mkdir -p $(M1_SRC)
	cp -a $(M1_BASE)/rtl $(M1_BASE)/tb $(M1_BASE)/model $(M1_BASE)/tests $(M1_SRC)/
	@set -e; for patch in $(M1_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(M1_SRC) < $$patch; \
	done
	cd $(M1_SRC) && find . -type f ! -name tree.sha | sort | xargs sha256sum > tree.sha

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

m1-bench: m1-src
	signoff run $(M1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(M1_CHECK_OUT)/bench

m1-function: m1-src
	signoff run $(M1_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(M1_CHECK_OUT)/function

m1-xcheck: m1-src
	SIM_RUN="$(SIM_RUN)" RTL_DIR=$(M1_SRC)/rtl BUILD=$(M1)/xcheck bash tests/xcheck/run_xcheck.sh

m1-unit: m1-src
	@set -e; for script in $(M1_SRC)/tests/unit/run_*.sh; do \
	  echo "--- $$script"; UNIT_BUILD_DIR=$(CURDIR)/$(M1)/unit/$$(basename $$script .sh) bash $$script; done

# ----------------------------------------------------------------------------
# Layout: spare cells rewired on release 2.0's routed database
# ----------------------------------------------------------------------------

# Release 2.0's files are read and never written. They are hashed into the
# stamps but are no prerequisites, so that make never rebuilds them from
# here; signoff-2.1 builds them first.
M1_START        := build/sse_1g25
M1_START_ODB    := $(M1_START)/final/sse.odb
M1_START_DEF    := $(M1_START)/final/sse.def
M1_START_GDS    := $(M1_START)/final/sse.gds
M1_START_CHAINS := $(M1_START)/final/sse.chains

M1_FLOW      := flow/m1
M1_MAPPING   := eco/m1/mapping.txt
M1_SYNTH_DIR := $(M1)/synth
M1_EDIT_DIR  := $(M1)/edit
M1_ROUTE_DIR := $(M1)/route
M1_FINAL_DIR := $(M1)/final
M1_CHECK_DIR := $(M1)/check

M1_NETLIST := $(M1_SYNTH_DIR)/sse.v
M1_EDITED  := $(M1_EDIT_DIR)/sse.odb
M1_ROUTED  := $(M1_ROUTE_DIR)/routed.def
M1_DEF     := $(M1_FINAL_DIR)/sse.def
M1_GDS     := $(M1_FINAL_DIR)/sse.gds

.PHONY: m1-synth m1-edit m1-route m1-finish m1-gds

m1-synth:  $(M1_NETLIST)
m1-edit:   $(M1_EDITED)
m1-route:  $(M1_ROUTED)
m1-finish: $(M1_DEF)
m1-gds:    $(M1_GDS)

M1_EDIT_INPUTS   = $(M1_START_ODB) $(M1_MAPPING) $(addprefix $(M1_FLOW)/,settings.tcl load.tcl edit.tcl)
M1_ROUTE_INPUTS  = $(M1_EDITED) $(addprefix $(M1_FLOW)/,settings.tcl load.tcl held_route.tcl) scripts/def_splice.py
M1_FINISH_INPUTS = $(M1_ROUTED) $(M1_START_DEF) $(M1_START_CHAINS) $(GRADE_SDC) $(GRADE_TEST_SDC) $(LAYOUT_HOOKS) \
  $(addprefix $(M1_FLOW)/,settings.tcl load.tcl supply.tcl finish.tcl)

# The RTL list is read when the stamp is made, since the tree may not exist
# when make parses this file
$(M1_SYNTH_DIR)/inputs.sha: $(M1_SRC)/tree.sha FORCE
	$(call stamp,$(M1_SRC)/rtl/*.sv $(GRADE_SDC) $(GRADE_SYNTH_SCRIPT))

$(M1_EDIT_DIR)/inputs.sha: FORCE
	$(call stamp,$(M1_EDIT_INPUTS))

$(M1_ROUTE_DIR)/inputs.sha: $(M1_EDITED) FORCE
	$(call stamp,$(M1_ROUTE_INPUTS))

$(M1_FINAL_DIR)/inputs.sha: $(M1_ROUTED) FORCE
	$(call stamp,$(M1_FINISH_INPUTS))

$(M1_FINAL_DIR)/gds.sha: $(M1_DEF) FORCE
	$(call stamp,$(M1_DEF) $(M1_FLOW)/gds.py)

# The patched RTL, synthesized as release 2.0 was: the reference of the
# equivalence checks and sign-off's files.synth
$(M1_NETLIST): $(M1_SYNTH_DIR)/inputs.sha
	rtl=$(M1_SRC)/rtl; $(GRADE_SYNTH_RUN) $(M1_SYNTH_DIR) $(THREADS) $(GRADE_SDC) \
	  $$rtl/sse_pkg.sv $$(ls $$rtl/*.sv | grep -v '/sse_pkg\.sv$$') > $(M1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(M1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(M1_SYNTH_DIR)/synth.log

# Spares rewired by the mapping table; every net whose pins change loses
# its wires
$(M1_EDITED): $(M1_EDIT_DIR)/inputs.sha
	START_ODB=$(M1_START_ODB) MAPPING=$(M1_MAPPING) RESULTS=$(M1_EDIT_DIR) \
	  $(PNR_RUN) $(M1_FLOW)/edit.tcl > $(M1_EDIT_DIR)/edit.log 2>&1 \
	  || { tail -30 $(M1_EDIT_DIR)/edit.log; exit 1; }
	@grep -E "^eco edit" $(M1_EDIT_DIR)/edit.log

# The changed nets routed with every other wire held, and their wiring
# spliced into the edited layout
$(M1_ROUTED): $(M1_ROUTE_DIR)/inputs.sha
	EDIT_ODB=$(M1_EDITED) RESULTS=$(M1_ROUTE_DIR) THREADS=$(THREADS) LOG_FILE=$(M1_ROUTE_DIR)/held.log \
	  $(PNR_RUN) $(M1_FLOW)/held_route.tcl > $(M1_ROUTE_DIR)/held.log 2>&1 \
	  || { tail -30 $(M1_ROUTE_DIR)/held.log; exit 1; }
	@grep -E "^eco held route" $(M1_ROUTE_DIR)/held.log
	python3 scripts/def_splice.py --held $(M1_ROUTE_DIR)/edited.def --routed $(M1_ROUTE_DIR)/held.def --out $@

# Checks, views and parasitics; release 2.0's chains stand, since every
# spare flip-flop keeps its place in its chain
$(M1_DEF): $(M1_FINAL_DIR)/inputs.sha
	ROUTED_DEF=$(M1_ROUTED) START_DEF=$(M1_START_DEF) SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) \
	  RESULTS=$(M1_FINAL_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) $(M1_FLOW)/finish.tcl > $(M1_FINAL_DIR)/finish.log 2>&1 \
	  || { tail -30 $(M1_FINAL_DIR)/finish.log; exit 1; }
	cp $(M1_START_CHAINS) $(M1_FINAL_DIR)/sse.chains
	@grep -E "^eco finish|^wiring faults|^unrouted|^Design area|^worst slack|^tns" $(M1_FINAL_DIR)/finish.log
	@grep -q "^eco finish: 0 cells added, 0 removed, 0 moved or resized" $(M1_FINAL_DIR)/finish.log \
	  || { echo "m1 finish: the layout's cells differ from release 2.0's"; exit 1; }

$(M1_GDS): $(M1_FINAL_DIR)/gds.sha
	DEF_FILE=$(M1_DEF) GDS_FILE=$@ LEF_FILES="$(LAYOUT_LEFS)" CELL_GDS="$(LAYOUT_GDS)" \
	  $(PYTHON_EXE) $(M1_FLOW)/gds.py

# ----------------------------------------------------------------------------
# Checks of the ECO's layout
# ----------------------------------------------------------------------------

# Hold aim of every path through a changed net on the flow's extraction, in
# ps: the grade's routed repair margin of 5 ps, doubled because spare
# buffers are the only repair
M1_HOLD_AIM := 10

# Plain OpenSTA, for the test-mode clock check
STA_RUN := sta -exit
M1_MODES    := func shift capture
M1_MODE_SDC := constraints/1g25/func.sdc constraints/m1/shift.sdc constraints/m1/capture.sdc
M1_PATHS    := $(foreach mode,$(M1_MODES),$(M1_CHECK_DIR)/paths_$(mode).txt)

.PHONY: m1-paths m1-timing m1-masks m1-spares m1-proof m1-chain-check m1-check-layout

m1-paths: $(M1_PATHS)

$(M1_PATHS): $(M1_CHECK_DIR)/paths_%.txt: $(M1_DEF) scripts/eco_paths.tcl
	@mkdir -p $(M1_CHECK_DIR)
	sdc=$$(echo $(M1_MODE_SDC) | tr ' ' '\n' | grep "/$*.sdc$$"); \
	  FINAL_ODB=$(M1_FINAL_DIR)/sse.odb SPEF_FILE=$(M1_FINAL_DIR)/sse.spef MODE_SDC=$$sdc \
	  CHANGED_NETS=$(M1_EDIT_DIR)/changed_nets.txt HOLD_AIM_PS=$(M1_HOLD_AIM) \
	  $(PNR_RUN) scripts/eco_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@sed -n '/^net /,$$p' $@.log > $@
	@cat $@
	@grep -q "^eco paths: .* 0 below zero setup" $@ || { echo "m1 paths: a changed net misses in $*"; rm -f $@; exit 1; }

# Slack of each mode and corner on the flow's extraction, release 2.0 beside
# the ECO
M1_TIMING := $(foreach layout,start eco,$(foreach mode,$(M1_MODES),$(M1_CHECK_DIR)/timing_$(layout)_$(mode).txt))

m1-timing: $(M1_DEF)
	@mkdir -p $(M1_CHECK_DIR)
	@for layout in start eco; do \
	  final=$$([ $$layout = start ] && echo $(M1_START)/final || echo $(M1_FINAL_DIR)); \
	  for mode in $(M1_MODES); do \
	    sdc=$$([ $$mode = func ] && echo 1g25/func || echo m1/$$mode); \
	    out=$(M1_CHECK_DIR)/timing_$${layout}_$$mode.txt; \
	    MODE=$$sdc FINAL_ODB=$$final/sse.odb SPEF_FILE=$$final/sse.spef \
	      $(PNR_RUN) scripts/mode_timing.tcl > $$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
	    sed -n '/^mode /,$$p' $$out.log | sed -e "s|^1g25/func|func     |" -e "s|^m1/||" > $$out; \
	  done; \
	done
	@grep -h -v "^mode " $(M1_TIMING)

# Layers whose shapes differ from release 2.0's GDS: the masks to make again
m1-masks: $(M1_CHECK_DIR)/masks.txt

$(M1_CHECK_DIR)/masks.txt: $(M1_GDS) scripts/mask_layers.py
	@mkdir -p $(M1_CHECK_DIR)
	$(PYTHON_EXE) scripts/mask_layers.py --start $(M1_START_GDS) --eco $(M1_GDS) --out $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Release 2.0's spare list, each used spare marked with what it became
m1-spares: $(M1)/spares.txt

$(M1)/spares.txt: $(M1_DEF) $(M1_MAPPING) scripts/spare_use.py scripts/spare_list.py
	python3 scripts/spare_list.py --def $(M1_DEF) --chains $(M1_FINAL_DIR)/sse.chains \
	  --settings flow/1g25/settings.tcl --out $(M1)/spares_plain.txt
	python3 scripts/spare_use.py --spares $(M1)/spares_plain.txt --mapping $(M1_MAPPING) --out $@

# The layout against the patched RTL in two proofs: the new netlist against
# the RTL, and the layout against the new netlist with each used spare
# flip-flop named as the register it became (the correspondence of the
# mapping table). A direct proof of the layout against the RTL found no
# relation between the registers, since the synthesis hints of either
# netlist name other gates.
m1-proof: $(M1)/equiv/proved

$(M1)/equiv/proved: $(M1_DEF) $(M1_NETLIST) $(M1_MAPPING) scripts/rename_spares.py tools/m1_equiv.sh
	@rm -f $@
	@mkdir -p $(M1)/equiv
	rtl=$(M1_SRC)/rtl; $(EQUIV_RUN) $(M1_NETLIST) $(M1)/equiv/synth $(M1_SYNTH_DIR)/stages $(THREADS) \
	  $$rtl/sse_pkg.sv $$(ls $$rtl/*.sv | grep -v '/sse_pkg\.sv$$') > $(M1)/equiv/synth.log 2>&1 \
	  || { tail -20 $(M1)/equiv/synth.log; exit 1; }
	@grep -h "Verdict" $(M1)/equiv/synth/equiv.log
	python3 scripts/rename_spares.py --netlist $(M1_FINAL_DIR)/sse.v --synth $(M1_NETLIST) \
	  --mapping $(M1_MAPPING) --out $(M1)/equiv/sse_named.v
	$(M1_EQUIV_RUN) $(M1_NETLIST) $(M1)/equiv/sse_named.v $(M1)/equiv/layout $(THREADS) functional \
	  > $(M1)/equiv/layout.log 2>&1 || { tail -20 $(M1)/equiv/layout.log; exit 1; }
	@grep -h "Verdict" $(M1)/equiv/layout/equiv.log
	@touch $@

# Every register clocked and every endpoint timed in the test modes, read
# in plain OpenSTA, which passes no rising edge through a clock gate whose
# SE is held at 1. Release 2.0's test constraints fail it.
M1_TEST_CLOCKS := $(foreach mode,shift capture,$(foreach corner,SS FF,$(M1_CHECK_DIR)/test_clocks_$(mode)_$(corner).txt))

.PHONY: m1-test-clocks

m1-test-clocks: $(M1_TEST_CLOCKS)

$(M1_TEST_CLOCKS): $(M1_CHECK_DIR)/test_clocks_%.txt: $(M1_DEF) constraints/m1/shift.sdc constraints/m1/capture.sdc scripts/test_clocks.tcl
	@mkdir -p $(M1_CHECK_DIR)
	CORNER=$(word 2,$(subst _, ,$*)) MODE_SDC=constraints/m1/$(word 1,$(subst _, ,$*)).sdc \
	  NETLIST=$(M1_FINAL_DIR)/sse.v REPORT=$@.report \
	  $(STA_RUN) scripts/test_clocks.tcl > $@.log 2>&1; status=$$?; \
	  grep "^test_clocks" $@.log; test $$status = 0 && test "$$(tail -n 1 $@.log)" = PASS \
	  || { tail -5 $@.log; exit 1; }
	@grep "^test_clocks" $@.log > $@

# The four-state reset check on the ECO's layout netlist
.PHONY: m1-xcheck-layout

m1-xcheck-layout: $(M1_DEF)
	SIM_RUN="$(SIM_RUN)" NETLIST=$(M1_FINAL_DIR)/sse.v BUILD=$(M1)/xcheck_layout bash tests/xcheck/run_xcheck_netlist.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

M1_SIGNOFF_OUT := build/signoff/m1

# The project's own checks are release 1.0's scripts, run on the ECO's
# files. The -o options keep make from rebuilding the ECO's netlists and
# layout with release 1.0's stages. The bump feed points are release 2.0's.
M1_OWN_VARS = LEVEL=$(M1) RTL_FILES="$(M1_RTL)" FLOW_SDC=$(GRADE_SDC) \
  -o $(M1_NETLIST) -o $(M1_DEF) -o $(M1_GDS) \
  SCAN_OUT=$(M1)/scan SHIFT_ACTIVITY=$(M1)/scan/shift/shift.vcd \
  ANALYSIS_DIR=$(M1)/analysis ANALYSIS_DEF=$(M1_DEF) ANALYSIS_CHAINS=$(M1_FINAL_DIR)/sse.chains \
  ANALYSIS_GDS=$(M1_GDS) ANALYSIS_SOURCES=$(M1_START)/floorplan/power_sources.toml \
  SIGNOFF_OUT=$(M1_SIGNOFF_OUT)

.PHONY: m1-signoff m1-own-checks

m1-signoff: m1-src m1-synth m1-gds
	signoff run $(M1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(M1_SIGNOFF_OUT); status=$$?; \
	  $(MAKE) -k m1-own-checks || status=1; exit $$status

# In this order: the shift IR reads the shift simulation's activity
m1-own-checks: m1-xcheck m1-xcheck-layout m1-unit m1-paths m1-test-clocks m1-masks m1-spares m1-proof
	$(MAKE) -k chain-check shift-sim check-layout clock-report cell-share ir-shift $(M1_OWN_VARS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Release 1.0's hand-off rules, run on the ECO's files, with the grade's
# functional constraints resolved here first. The abstract must equal
# release 2.0's, whose own is written here from release 2.0's layout; the
# mask list and the spare list join the views.
M1_HANDOFF      := $(M1)/handoff
M1_HANDOFF_LOGS := $(M1_HANDOFF)/logs
M1_FUNC_SDC     := $(foreach corner,SS FF,$(M1_HANDOFF)/func_$(corner).sdc)
M1_START_LEF    := $(M1_START)/handoff/sse.lef

.PHONY: m1-handoff

$(M1_FUNC_SDC): $(M1_HANDOFF)/func_%.sdc: $(M1_DEF) constraints/1g25/func.sdc $(GRADE_FLOW)/resolve_sdc.tcl $(GRADE_SETTINGS)
	@mkdir -p $(M1_HANDOFF_LOGS)
	MODE_SDC=constraints/1g25/func.sdc CORNER=$* OUTPUT_SDC=$@ PORT_SLACKS=$(M1_HANDOFF_LOGS)/func_$*_original.tsv \
	  LAYOUT_NAME=$(M1) THREADS=4 FINAL_ODB=$(M1_FINAL_DIR)/sse.odb SPEF_FILE=$(M1_FINAL_DIR)/sse.spef \
	  $(PNR_RUN) $(GRADE_FLOW)/resolve_sdc.tcl > $(M1_HANDOFF_LOGS)/resolve_func_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(M1_HANDOFF_LOGS)/resolve_func_$*.log; exit 1; }

# The test modes from release 2.1's own constraints, which hold the clock
# mux selects in place of test_mode
M1_TEST_SDC := $(foreach mode,shift capture,$(foreach corner,SS FF,$(M1_HANDOFF)/$(mode)_$(corner).sdc))

$(M1_TEST_SDC): $(M1_HANDOFF)/%.sdc: $(M1_DEF) constraints/m1/shift.sdc constraints/m1/capture.sdc flow/resolve_sdc.tcl flow/settings.tcl flow/load.tcl
	@mkdir -p $(M1_HANDOFF_LOGS)
	MODE_SDC=constraints/m1/$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) \
	  OUTPUT_SDC=$@ PORT_SLACKS=$(M1_HANDOFF_LOGS)/$*_original.tsv LAYOUT_NAME=$(M1) \
	  THREADS=4 FINAL_ODB=$(M1_FINAL_DIR)/sse.odb SPEF_FILE=$(M1_FINAL_DIR)/sse.spef \
	  $(PNR_RUN) flow/resolve_sdc.tcl > $(M1_HANDOFF_LOGS)/resolve_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(M1_HANDOFF_LOGS)/resolve_$*.log; exit 1; }

m1-handoff: m1-gds m1-masks m1-spares $(M1_FUNC_SDC) $(M1_TEST_SDC)
	$(MAKE) handoff-lef $(GRADE_OWN_VARS)
	$(MAKE) handoff $(M1_OWN_VARS) $(addprefix -o ,$(M1_FUNC_SDC) $(M1_TEST_SDC))
	for mode in shift capture; do for corner in SS FF; do \
	  ! grep -q "set_case_analysis .*test_mode" $(M1_HANDOFF)/$${mode}_$$corner.sdc \
	  || { echo "m1 handoff: $${mode}_$$corner.sdc holds test_mode"; exit 1; }; done; done
	grep -q "create_clock .*-period 800" $(M1_HANDOFF)/func_SS.sdc
	python3 scripts/compare_lef.py --lef $(M1_HANDOFF)/sse.lef --reference $(M1_START_LEF) \
	  > $(M1_HANDOFF_LOGS)/lef_reference.txt; status=$$?; cat $(M1_HANDOFF_LOGS)/lef_reference.txt; exit $$status
	cp $(M1)/spares.txt $(M1_HANDOFF)/sse.spares
	cp $(M1_CHECK_DIR)/masks.txt $(M1_HANDOFF)/sse.masks
	cd $(M1_HANDOFF) && sha256sum sse.spares sse.masks >> SHA256SUMS

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The ECO's layout drawn as release 1.0's floorplan picture, with the used
# spares over it. The picture's script reads placed pins only, so it reads
# a copy that calls them placed.
M1_IMAGE := doc/images/sse_1g25_m1.png

.PHONY: m1-image

m1-image: $(M1_DEF) $(M1_MAPPING) flow/floorplan_image.py
	awk '$$1 == "spare" { print $$2 }' $(M1_MAPPING) > $(M1)/used_spares.txt
	sed '/^PINS/,/^END PINS/s/+ FIXED (/+ PLACED (/' $(M1_DEF) > $(M1)/image.def
	DEF_FILE=$(M1)/image.def LEF_FILES="$(LAYOUT_LEFS)" IMAGE_FILE=$(M1_IMAGE) \
	  HIGHLIGHT_FILE=$(M1)/used_spares.txt HIGHLIGHT_TITLE="spares used" \
	  $(PYTHON_EXE) flow/floorplan_image.py
