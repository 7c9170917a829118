# ----------------------------------------------------------------------------
# analysis.mk : clock, cell share and shift IR measurements
# ----------------------------------------------------------------------------

OPENROAD         ?= openroad
ANALYSIS_DIR     ?= build/analysis
SIGNOFF_OUT      ?= build/signoff/full

ANALYSIS_DEF     ?= build/sse/final/sse.def
ANALYSIS_CHAINS  ?= build/sse/final/sse.chains
ANALYSIS_SOURCES ?= build/sse/floorplan/power_sources.toml

# Parasitics of a corner: the sign-off run's extraction, or "estimate" for
# placement estimates on a layout that has none yet
ANALYSIS_SPEF    ?= $(SIGNOFF_OUT)/parasitics/CORNER.spef

# Shift activity from the shift simulation; SHIFT_RATE (toggles a shift
# period on every net) stands in only where it is given
SHIFT_ACTIVITY   ?= build/scan/shift/shift.vcd
SHIFT_SCOPE      ?= shift_tb/dut
SHIFT_RATE       ?=
IR_CORNER        ?= TT

CLOCK_RUNS := func-SS func-FF shift-SS shift-FF

.PHONY: analysis clock-report cell-share ir-shift

analysis: clock-report cell-share ir-shift

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The script's last line is its verdict; a log that ends otherwise crashed
define show_verdict
	@sed -n '/^mode\|^layout/,$$p' $(1)
	@verdict=$$(tail -n 1 $(1)); test "$$verdict" = PASS || \
	  { test "$$verdict" = FAIL || { tail -n 5 $(1); echo FAIL; }; exit 1; }
endef

# ----------------------------------------------------------------------------
# Clock skew, insertion and shift groups, one session a mode and corner
# ----------------------------------------------------------------------------

clock-report: $(addprefix clock-report-,$(CLOCK_RUNS))

# Not phony, since make finds no pattern rule for a phony target
clock-report-%:
	@mkdir -p $(ANALYSIS_DIR)
	-MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  DEF_FILE=$(ANALYSIS_DEF) CHAIN_FILE=$(ANALYSIS_CHAINS) \
	  SPEF_FILE=$(subst CORNER,$(word 2,$(subst -, ,$*)),$(ANALYSIS_SPEF)) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(ANALYSIS_DIR)/clock_$*.log 2>&1
	$(call show_verdict,$(ANALYSIS_DIR)/clock_$*.log)

# ----------------------------------------------------------------------------
# Hold buffers and SLVT
# ----------------------------------------------------------------------------

cell-share:
	@mkdir -p $(ANALYSIS_DIR)
	-DEF_FILE=$(ANALYSIS_DEF) \
	  $(OPENROAD) -no_init -exit scripts/cell_share.tcl > $(ANALYSIS_DIR)/cell_share.log 2>&1
	$(call show_verdict,$(ANALYSIS_DIR)/cell_share.log)

# ----------------------------------------------------------------------------
# Static IR drop in shift
# ----------------------------------------------------------------------------

ir-shift:
	@mkdir -p $(ANALYSIS_DIR)
	-DEF_FILE=$(ANALYSIS_DEF) SOURCES_FILE=$(ANALYSIS_SOURCES) CORNER=$(IR_CORNER) \
	  SPEF_FILE=$(subst CORNER,$(IR_CORNER),$(ANALYSIS_SPEF)) \
	  ACTIVITY_FILE=$(SHIFT_ACTIVITY) ACTIVITY_SCOPE=$(SHIFT_SCOPE) ACTIVITY_RATE=$(SHIFT_RATE) \
	  WORK_DIR=$(ANALYSIS_DIR)/ir_shift THREADS=2 \
	  $(OPENROAD) -no_init -exit scripts/ir_shift.tcl > $(ANALYSIS_DIR)/ir_shift.log 2>&1
	$(call show_verdict,$(ANALYSIS_DIR)/ir_shift.log)

# ----------------------------------------------------------------------------
# Router V1 cuts beside the cells' own, over the whole die
# ----------------------------------------------------------------------------

.PHONY: via-proximity

ANALYSIS_GDS ?= build/sse/final/sse.gds

via-proximity:
	$(PYTHON_EXE) scripts/via_proximity.py $(ANALYSIS_GDS)
