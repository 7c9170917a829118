# ----------------------------------------------------------------------------
# grade.mk : release 2.0, the 1.25 GHz grade, from sources to GDS
# ----------------------------------------------------------------------------

# The grade's sources are release 1.1's patched sources with the patches of
# grade/ on top, in a copy. Its layout stages are release 1.0's scripts read
# through flow/1g25/, where the grade's own settings and outline stand, so
# that release 1.0 and 1.1 read none of the grade's files.

include tools/grade.mk

GRADE          := build/sse_1g25
GRADE_SRC      := $(GRADE)/src
GRADE_BASE     := build/realign/src
GRADE_PATCHES   = $(sort $(wildcard grade/*.patch))
GRADE_DESIGN   := grade/design.json
GRADE_CONFIG   := signoff/sse_1g25.toml
GRADE_FLOW     := flow/1g25
GRADE_SDC      := constraints/1g25/flow.sdc
GRADE_TEST_SDC := constraints/1g25/flow_test.sdc
GRADE_ROUTED_SDC := constraints/1g25/routed_test.sdc
GRADE_DIE      := 363.20x243.54
GRADE_RTL       = $(GRADE_SRC)/rtl/sse_pkg.sv $(filter-out %/sse_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))

GRADE_SYNTH_DIR     := $(GRADE)/synth
GRADE_FLOORPLAN_DIR := $(GRADE)/floorplan
GRADE_PLACE_DIR     := $(GRADE)/place
GRADE_CTS_DIR       := $(GRADE)/cts
GRADE_ROUTE_DIR     := $(GRADE)/route
GRADE_PIN_ECO_DIR   := $(GRADE)/pin_eco
GRADE_FINAL_DIR     := $(GRADE)/final

GRADE_NETLIST       := $(GRADE_SYNTH_DIR)/sse.v
GRADE_LEF_DIR       := $(GRADE)/lef
GRADE_CELL_LEFS     := $(GRADE_LEF_DIR)/cells.sha
GRADE_FLOORPLAN_DEF := $(GRADE_FLOORPLAN_DIR)/sse.def
GRADE_PLACED_DEF    := $(GRADE_PLACE_DIR)/sse.def
GRADE_CTS_ODB       := $(GRADE_CTS_DIR)/sse.odb
GRADE_ROUTED_ODB    := $(GRADE_ROUTE_DIR)/sse.odb
GRADE_PIN_ECO_ODB   := $(GRADE_PIN_ECO_DIR)/sse.odb
GRADE_FINAL_DEF     := $(GRADE_FINAL_DIR)/sse.def
GRADE_FINAL_GDS     := $(GRADE_FINAL_DIR)/sse.gds

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-pin-eco grade-finish grade-gds grade-flow

grade-src:       $(GRADE_SRC)/tree.sha
grade-synth:     $(GRADE_NETLIST)
grade-floorplan: $(GRADE_FLOORPLAN_DEF)
grade-place:     $(GRADE_PLACED_DEF)
grade-cts:       $(GRADE_CTS_ODB)
grade-route:     $(GRADE_ROUTED_ODB)
grade-pin-eco:   $(GRADE_PIN_ECO_ODB)
grade-finish:    $(GRADE_FINAL_DEF)
grade-gds:       $(GRADE_FINAL_GDS)
grade-flow:      grade-gds

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(GRADE)/src.inputs.sha: $(GRADE_BASE)/tree.sha FORCE
	$(call stamp,$(GRADE_BASE)/tree.sha $(GRADE_PATCHES))

$(GRADE_SRC)/tree.sha: $(GRADE)/src.inputs.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -a $(GRADE_BASE)/rtl $(GRADE_BASE)/tb $(GRADE_BASE)/model $(GRADE_BASE)/tests $(GRADE_SRC)/
	@set -e; for patch in $(GRADE_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch; \
	done
	cd $(GRADE_SRC) && find . -type f ! -name tree.sha | sort | xargs sha256sum > tree.sha

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

GRADE_SETTINGS := $(GRADE_FLOW)/settings.tcl $(GRADE_FLOW)/load.tcl constraints/flow_test.sdc

GRADE_SYNTH_INPUTS     = $(GRADE_RTL) $(GRADE_SDC) $(GRADE_SYNTH_SCRIPT)
GRADE_FLOORPLAN_INPUTS = $(GRADE_NETLIST) $(GRADE_SDC) $(GRADE_CELL_LEFS) $(GRADE_SETTINGS) \
  $(addprefix $(GRADE_FLOW)/,floorplan.tcl macros.tcl channels.tcl pdn.tcl supply.tcl pins.tcl scan_swap.tcl bumps.tcl)
GRADE_PLACE_INPUTS     = $(GRADE_FLOORPLAN_DEF) $(GRADE_SDC) $(GRADE_TEST_SDC) $(GRADE_SETTINGS) \
  $(addprefix $(GRADE_FLOW)/,place.tcl spares.tcl scan_stitch.tcl)
GRADE_CTS_INPUTS       = $(GRADE_PLACED_DEF) $(GRADE_SDC) $(GRADE_TEST_SDC) $(LAYOUT_HOOKS) $(GRADE_SETTINGS) \
  $(addprefix $(GRADE_FLOW)/,cts.tcl clock_balance.tcl)
GRADE_ROUTE_INPUTS     = $(GRADE_CTS_ODB) $(GRADE_SDC) $(GRADE_TEST_SDC) $(LAYOUT_HOOKS) $(GRADE_SETTINGS) \
  $(addprefix $(GRADE_FLOW)/,route.tcl clock_balance.tcl)
GRADE_PIN_ECO_INPUTS   = $(GRADE_ROUTED_ODB) $(GRADE_SDC) $(GRADE_TEST_SDC) $(GRADE_ROUTED_SDC) $(LAYOUT_HOOKS) $(GRADE_SETTINGS) \
  $(addprefix $(GRADE_FLOW)/,pin_eco.tcl pin_positions.tcl)
GRADE_FINISH_INPUTS    = $(GRADE_PIN_ECO_ODB) $(GRADE_SDC) $(GRADE_TEST_SDC) $(LAYOUT_HOOKS) $(GRADE_SETTINGS) \
  $(addprefix $(GRADE_FLOW)/,supply.tcl finish.tcl)
GRADE_GDS_INPUTS       = $(GRADE_FINAL_DEF) $(GRADE_FLOW)/gds.py

# Symbolic links are read through, so a stamp follows the text of the
# release 1.0 script that a link names
$(GRADE_SYNTH_DIR)/inputs.sha: $(GRADE_SRC)/tree.sha FORCE
	$(call stamp,$(GRADE_SYNTH_INPUTS))

$(GRADE_FLOORPLAN_DIR)/inputs.sha: $(GRADE_NETLIST) $(GRADE_CELL_LEFS) FORCE
	$(call stamp,$(GRADE_FLOORPLAN_INPUTS))

$(GRADE_PLACE_DIR)/inputs.sha: $(GRADE_FLOORPLAN_DEF) FORCE
	$(call stamp,$(GRADE_PLACE_INPUTS))

$(GRADE_CTS_DIR)/inputs.sha: $(GRADE_PLACED_DEF) FORCE
	$(call stamp,$(GRADE_CTS_INPUTS))

$(GRADE_ROUTE_DIR)/inputs.sha: $(GRADE_CTS_ODB) FORCE
	$(call stamp,$(GRADE_ROUTE_INPUTS))

$(GRADE_PIN_ECO_DIR)/inputs.sha: $(GRADE_ROUTED_ODB) FORCE
	$(call stamp,$(GRADE_PIN_ECO_INPUTS))

$(GRADE_FINAL_DIR)/inputs.sha: $(GRADE_PIN_ECO_ODB) FORCE
	$(call stamp,$(GRADE_FINISH_INPUTS))

$(GRADE_FINAL_DIR)/gds.sha: $(GRADE_FINAL_DEF) FORCE
	$(call stamp,$(GRADE_GDS_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(GRADE_CELL_LEFS): $(GRADE_FLOW)/cell_lefs.py $(KIT_CELL_LEFS)
	@mkdir -p $(GRADE_LEF_DIR)
	python3 $(GRADE_FLOW)/cell_lefs.py $(GRADE_LEF_DIR) $(KIT_CELL_LEFS)
	@sha256sum $(GRADE_LEF_DIR)/*.lef > $@

$(GRADE_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha
	$(GRADE_SYNTH_RUN) $(GRADE_SYNTH_DIR) $(THREADS) $(GRADE_SDC) $(GRADE_RTL) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(GRADE_SYNTH_DIR)/synth.log

$(GRADE_FLOORPLAN_DEF): $(GRADE_FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(GRADE_NETLIST) SDC_FILE=$(GRADE_SDC) RESULTS=$(GRADE_FLOORPLAN_DIR) CELL_LEF_DIR=$(GRADE_LEF_DIR) \
	  $(PNR_RUN) $(GRADE_FLOW)/floorplan.tcl > $(GRADE_FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(GRADE_FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E "^outline|^channels|^scan swap|^bumps" $(GRADE_FLOORPLAN_DIR)/floorplan.log

$(GRADE_PLACED_DEF): $(GRADE_PLACE_DIR)/inputs.sha
	FLOORPLAN_DEF=$(GRADE_FLOORPLAN_DEF) SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) RESULTS=$(GRADE_PLACE_DIR) \
	  THREADS=$(THREADS) CELL_LEF_DIR=$(GRADE_LEF_DIR) SCAN_CHAINS=$(GRADE_PLACE_DIR)/sse.chains \
	  $(PNR_RUN) $(GRADE_FLOW)/place.tcl > $(GRADE_PLACE_DIR)/place.log 2>&1 \
	  || { tail -30 $(GRADE_PLACE_DIR)/place.log; exit 1; }
	@grep -E "^scan|^spare|^Design area|^worst slack|^tns" $(GRADE_PLACE_DIR)/place.log

$(GRADE_CTS_ODB): $(GRADE_CTS_DIR)/inputs.sha
	PLACED_ODB=$(GRADE_PLACE_DIR)/sse.odb SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) RESULTS=$(GRADE_CTS_DIR) \
	  THREADS=$(THREADS) $(PNR_RUN) $(GRADE_FLOW)/cts.tcl > $(GRADE_CTS_DIR)/cts.log 2>&1 \
	  || { tail -30 $(GRADE_CTS_DIR)/cts.log; exit 1; }
	@grep -E "CTS-0901|^clock trunk|^Design area|^worst slack|^tns" $(GRADE_CTS_DIR)/cts.log

$(GRADE_ROUTED_ODB): $(GRADE_ROUTE_DIR)/inputs.sha
	CTS_ODB=$(GRADE_CTS_ODB) SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) RESULTS=$(GRADE_ROUTE_DIR) \
	  THREADS=$(THREADS) $(PNR_RUN) $(GRADE_FLOW)/route.tcl > $(GRADE_ROUTE_DIR)/route.log 2>&1 \
	  || { tail -30 $(GRADE_ROUTE_DIR)/route.log; exit 1; }
	@grep -E "GRT-9011|^worst slack" $(GRADE_ROUTE_DIR)/route.log

# Release 1.0's pin positions on the routed database, with their nets routed
# again
$(GRADE_PIN_ECO_ODB): $(GRADE_PIN_ECO_DIR)/inputs.sha
	ROUTED_ODB=$(GRADE_ROUTED_ODB) SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) ROUTED_TEST_SDC_FILE=$(GRADE_ROUTED_SDC) \
	  RESULTS=$(GRADE_PIN_ECO_DIR) \
	  THREADS=$(THREADS) $(PNR_RUN) $(GRADE_FLOW)/pin_eco.tcl > $(GRADE_PIN_ECO_DIR)/pin_eco.log 2>&1 \
	  || { tail -30 $(GRADE_PIN_ECO_DIR)/pin_eco.log; exit 1; }
	@grep -E "^pin eco" $(GRADE_PIN_ECO_DIR)/pin_eco.log

$(GRADE_FINAL_DEF): $(GRADE_FINAL_DIR)/inputs.sha
	ROUTED_ODB=$(GRADE_PIN_ECO_ODB) SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) RESULTS=$(GRADE_FINAL_DIR) \
	  THREADS=$(THREADS) $(PNR_RUN) $(GRADE_FLOW)/finish.tcl > $(GRADE_FINAL_DIR)/finish.log 2>&1 \
	  || { tail -30 $(GRADE_FINAL_DIR)/finish.log; exit 1; }
	cp $(GRADE_PLACE_DIR)/sse.chains $(GRADE_FINAL_DIR)/sse.chains
	@grep -E "^wiring faults|^unrouted|^Design area|^worst slack|^tns" $(GRADE_FINAL_DIR)/finish.log

$(GRADE_FINAL_GDS): $(GRADE_FINAL_DIR)/gds.sha
	DEF_FILE=$(GRADE_FINAL_DEF) GDS_FILE=$@ LEF_FILES="$(LAYOUT_LEFS)" CELL_GDS="$(LAYOUT_GDS)" \
	  $(PYTHON_EXE) $(GRADE_FLOW)/gds.py

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

GRADE_CHECK_OUT := build/checks/grade

.PHONY: grade-bench grade-function grade-xcheck grade-unit grade-unit-control

grade-bench: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(GRADE_CHECK_OUT)/bench

grade-function: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(GRADE_CHECK_OUT)/function

grade-xcheck: grade-src
	SIM_RUN="$(SIM_RUN)" RTL_DIR=$(GRADE_SRC)/rtl BUILD=$(GRADE)/xcheck bash tests/xcheck/run_xcheck.sh

# The unit benches run from the grade's copy on its RTL. grade/tests.patch
# clocks the host interface and crossing bench at 800 ps with the grade's
# 18-cycle core reset, and fits it to release 1.1's writer and ID.
grade-unit: grade-src
	@set -e; for script in $(GRADE_SRC)/tests/unit/run_*.sh; do \
	  echo "--- $$script"; UNIT_BUILD_DIR=$(CURDIR)/$(GRADE)/unit/$$(basename $$script .sh) bash $$script; done

grade-unit-control: grade-src
	UNIT_BUILD_DIR=$(CURDIR)/$(GRADE)/unit/run_control bash $(GRADE_SRC)/tests/unit/run_control.sh

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

GRADE_SIGNOFF_OUT := build/signoff/grade

# The project's own checks are release 1.0's scripts, run on the grade's
# files. The -o options keep make from rebuilding the grade's netlists and
# layout with release 1.0's stages.
GRADE_OWN_VARS = LEVEL=$(GRADE) RTL_FILES="$(GRADE_RTL)" FLOW_SDC=$(GRADE_SDC) \
  -o $(GRADE_NETLIST) -o $(GRADE_PLACED_DEF) -o $(GRADE_FINAL_DEF) -o $(GRADE_FINAL_GDS) \
  SCAN_OUT=$(GRADE)/scan SHIFT_ACTIVITY=$(GRADE)/scan/shift/shift.vcd \
  ANALYSIS_DIR=$(GRADE)/analysis ANALYSIS_DEF=$(GRADE_FINAL_DEF) ANALYSIS_CHAINS=$(GRADE_FINAL_DIR)/sse.chains \
  ANALYSIS_GDS=$(GRADE_FINAL_GDS) ANALYSIS_SOURCES=$(GRADE_FLOORPLAN_DIR)/power_sources.toml \
  SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT)

.PHONY: grade-check-floorplan grade-chain-check grade-check-layout grade-early grade-equivalence grade-spares

# The die must be release 1.0's, and the netlist must fill its core to the
# utilization target within the check's tolerance
grade-check-floorplan: grade-place
	python3 scripts/check_floorplan.py --netlist $(GRADE_NETLIST) --floorplan $(GRADE_FLOORPLAN_DEF) \
	  --placed $(GRADE_PLACED_DEF) --settings $(GRADE_FLOW)/settings.tcl
	python3 scripts/check_die.py --def $(GRADE_FLOORPLAN_DEF) --die $(GRADE_DIE)

grade-chain-check: grade-finish
	$(MAKE) chain-check $(GRADE_OWN_VARS)

grade-check-layout: grade-finish
	$(MAKE) check-layout $(GRADE_OWN_VARS)

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED_DEF) -j $(THREADS) --out $(GRADE_CHECK_OUT)/early

grade-equivalence: grade-finish
	$(MAKE) equivalence $(GRADE_OWN_VARS)

grade-spares: grade-finish
	python3 scripts/spare_list.py --def $(GRADE_FINAL_DEF) --chains $(GRADE_FINAL_DIR)/sse.chains \
	  --settings $(GRADE_FLOW)/settings.tcl --out $(GRADE)/spares.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: grade-signoff grade-own-checks

grade-signoff: grade-gds
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT); status=$$?; \
	  $(MAKE) -k grade-own-checks || status=1; exit $$status

# In this order: the shift IR reads the shift simulation's activity
grade-own-checks: grade-xcheck grade-unit grade-check-floorplan grade-spares
	$(MAKE) -k chain-check shift-sim check-layout clock-report cell-share ir-shift equivalence $(GRADE_OWN_VARS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Release 1.0's hand-off rules, run on the grade's files, with the grade's
# functional constraints resolved here first: the shared rule reads release
# 1.0's, and -o keeps it from writing them again. The abstract must equal
# release 1.0's in size and pins, and the spare-cell list joins the views.
GRADE_HANDOFF      := $(GRADE)/handoff
GRADE_HANDOFF_LOGS := $(GRADE_HANDOFF)/logs
GRADE_FUNC_SDC     := $(foreach corner,SS FF,$(GRADE_HANDOFF)/func_$(corner).sdc)
REFERENCE_LEF      := build/sse/handoff/sse.lef

.PHONY: grade-handoff

$(GRADE_FUNC_SDC): $(GRADE_HANDOFF)/func_%.sdc: $(GRADE_FINAL_DEF) constraints/1g25/func.sdc $(GRADE_FLOW)/resolve_sdc.tcl $(GRADE_SETTINGS)
	@mkdir -p $(GRADE_HANDOFF_LOGS)
	MODE_SDC=constraints/1g25/func.sdc CORNER=$* OUTPUT_SDC=$@ PORT_SLACKS=$(GRADE_HANDOFF_LOGS)/func_$*_original.tsv \
	  LAYOUT_NAME=$(GRADE) THREADS=4 FINAL_ODB=$(GRADE_FINAL_DIR)/sse.odb SPEF_FILE=$(GRADE_FINAL_DIR)/sse.spef \
	  $(PNR_RUN) $(GRADE_FLOW)/resolve_sdc.tcl > $(GRADE_HANDOFF_LOGS)/resolve_func_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(GRADE_HANDOFF_LOGS)/resolve_func_$*.log; exit 1; }

grade-handoff: grade-gds grade-spares $(GRADE_FUNC_SDC)
	$(MAKE) handoff-lef
	$(MAKE) handoff $(GRADE_OWN_VARS) $(addprefix -o ,$(GRADE_FUNC_SDC))
	grep -q "create_clock .*-period 800" $(GRADE_HANDOFF)/func_SS.sdc
	python3 scripts/compare_lef.py --lef $(GRADE_HANDOFF)/sse.lef --reference $(REFERENCE_LEF) \
	  > $(GRADE_HANDOFF_LOGS)/lef_reference.txt; status=$$?; cat $(GRADE_HANDOFF_LOGS)/lef_reference.txt; exit $$status
	cp $(GRADE)/spares.txt $(GRADE_HANDOFF)/sse.spares
	cd $(GRADE_HANDOFF) && sha256sum sse.spares >> SHA256SUMS

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The grade's layout drawn as release 1.0's floorplan picture, with the spare
# cells over it. The picture's script reads placed pins only, and the pin
# ECO fixes them, so it reads a copy that calls them placed.
GRADE_IMAGE := doc/images/sse_1g25.png

.PHONY: grade-image

grade-image: grade-spares flow/floorplan_image.py
	awk 'NR > 3 { print $$2 }' $(GRADE)/spares.txt > $(GRADE)/spare_names.txt
	sed '/^PINS/,/^END PINS/s/+ FIXED (/+ PLACED (/' $(GRADE_FINAL_DEF) > $(GRADE)/image.def
	DEF_FILE=$(GRADE)/image.def LEF_FILES="$(LAYOUT_LEFS)" IMAGE_FILE=$(GRADE_IMAGE) \
	  HIGHLIGHT_FILE=$(GRADE)/spare_names.txt HIGHLIGHT_TITLE="spare cells" \
	  $(PYTHON_EXE) flow/floorplan_image.py

# ----------------------------------------------------------------------------
# Clock ECO trial
# ----------------------------------------------------------------------------

# One round of moving the gated clock trees on the routed database, into a
# folder of its own; the release's layout does not take it (runs record
# g01_grade_closure.rst, section 6)
GRADE_CLOCK_ECO := $(GRADE)/clock_eco

.PHONY: grade-clock-eco

grade-clock-eco: $(GRADE_ROUTED_ODB)
	@mkdir -p $(GRADE_CLOCK_ECO)
	ROUTED_ODB=$(GRADE_ROUTED_ODB) SDC_FILE=$(GRADE_SDC) TEST_SDC_FILE=$(GRADE_TEST_SDC) RESULTS=$(GRADE_CLOCK_ECO) \
	  THREADS=$(THREADS) $(PNR_RUN) $(GRADE_FLOW)/clock_eco.tcl > $(GRADE_CLOCK_ECO)/clock_eco.log 2>&1 \
	  || { tail -30 $(GRADE_CLOCK_ECO)/clock_eco.log; exit 1; }
	@grep "^clock eco" $(GRADE_CLOCK_ECO)/clock_eco.log
