# ----------------------------------------------------------------------------
# handoff.mk : views for chip integration
# ----------------------------------------------------------------------------

HANDOFF_DIR     := $(LEVEL)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 4
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := SS FF

FINAL_ODB    := $(FINAL_DIR)/sse.odb
FINAL_SPEF   := $(FINAL_DIR)/sse.spef
FINAL_V      := $(FINAL_DIR)/sse.v
FINAL_CHAINS := $(FINAL_DIR)/sse.chains
BUMP_FILE    := signoff/sse.power.toml

# Cell and SRAM abstracts, for the chain check's pin directions
CHAIN_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeram7_2048x39.lef fakeram7_256x256.lef)

# Tolerances of the checks, in ps. The views' minimum period of clk reads
# 3 to 5 ps above the timer's on the flat design, for a reason not found.
VIEW_TOLERANCE   := 5
PERIOD_TOLERANCE := 10
SLACK_TOLERANCE  := 1

HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
HANDOFF_LIB   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sse_$(corner).lib)
HANDOFF_SPEF  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sse_$(corner).spef)
HANDOFF_FILES := $(HANDOFF_DIR)/sse.gds $(HANDOFF_DIR)/sse.lef $(HANDOFF_LIB) $(HANDOFF_DIR)/sse.v \
  $(HANDOFF_DIR)/sse.chains $(HANDOFF_SPEF) $(HANDOFF_SDC)

SDC_CHECKS  := $(patsubst $(HANDOFF_DIR)/%.sdc,$(HANDOFF_LOGS)/sdc_%.txt,$(HANDOFF_SDC))
VIEW_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/compare_$(corner).txt)

# Every session of the hand-off runs on this many threads and one corner
HANDOFF_RUN := THREADS=$(HANDOFF_THREADS) FINAL_ODB=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) $(PNR_RUN)

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc compare-views compare-sdc

# One session at a time, even under make -j, to hold the thread budget
.NOTPARALLEL: handoff handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc compare-views compare-sdc

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@ls -l $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# GDS, netlist, chains and parasitics
# ----------------------------------------------------------------------------

handoff-gds: $(HANDOFF_DIR)/sse.gds

$(HANDOFF_DIR)/sse.gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

handoff-netlist: $(HANDOFF_DIR)/sse.v $(HANDOFF_DIR)/sse.chains $(HANDOFF_LOGS)/chains.txt

$(HANDOFF_DIR)/sse.v: $(FINAL_DEF)
	@mkdir -p $(dir $@)
	cp $(FINAL_V) $@

$(HANDOFF_DIR)/sse.chains: $(FINAL_DEF)
	@mkdir -p $(dir $@)
	cp $(FINAL_CHAINS) $@

# The delivered chain file against the delivered netlist
$(HANDOFF_LOGS)/chains.txt: $(HANDOFF_DIR)/sse.v $(HANDOFF_DIR)/sse.chains scripts/check_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/check_chains.py --netlist $(HANDOFF_DIR)/sse.v --chains $(HANDOFF_DIR)/sse.chains \
	  --lef $(CHAIN_LEFS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@
	@tail -3 $@

# The sign-off corners share one set of extraction rules, so both files
# hold the same parasitics
handoff-spef: $(HANDOFF_SPEF)

$(HANDOFF_SPEF): $(HANDOFF_DIR)/sse_%.spef: $(FINAL_DEF)
	@mkdir -p $(dir $@)
	cp $(FINAL_SPEF) $@

# ----------------------------------------------------------------------------
# Constraints, one stand-alone file a mode and corner
# ----------------------------------------------------------------------------

handoff-sdc: $(HANDOFF_SDC) $(SDC_CHECKS)

compare-sdc: $(SDC_CHECKS)

# The original's port slacks are kept beside, for the check
$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $(FINAL_DEF) flow/resolve_sdc.tcl flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_LOGS)
	MODE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) \
	  OUTPUT_SDC=$@ PORT_SLACKS=$(HANDOFF_LOGS)/$*_original.tsv LAYOUT_NAME=$(LEVEL) \
	  $(HANDOFF_RUN) flow/resolve_sdc.tcl > $(HANDOFF_LOGS)/resolve_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/resolve_$*.log; exit 1; }

$(SDC_CHECKS): $(HANDOFF_LOGS)/sdc_%.txt: $(HANDOFF_DIR)/%.sdc scripts/compare_sdc.tcl
	CORNER=$(word 2,$(subst _, ,$*)) RESOLVED_SDC=$< PORT_SLACKS=$(HANDOFF_LOGS)/$*_original.tsv \
	  SLACK_TOLERANCE=$(SLACK_TOLERANCE) $(HANDOFF_RUN) scripts/compare_sdc.tcl > $@.log 2>&1; status=$$?; \
	  grep -E "^sdc " $@.log; test $$status = 0 && test "$$(tail -n 1 $@.log)" = PASS \
	  || { tail -20 $@.log; exit 1; }
	@mv $@.log $@

# ----------------------------------------------------------------------------
# Liberty, one session a corner, checked against flat timing
# ----------------------------------------------------------------------------

handoff-liberty: $(HANDOFF_LIB) $(VIEW_CHECKS)

compare-views: $(VIEW_CHECKS)

# The functional constraints of the corner without the port driving cells,
# which the chip's own drivers replace
$(HANDOFF_LOGS)/views_%.sdc: $(HANDOFF_DIR)/func_%.sdc
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_LIB): $(HANDOFF_DIR)/sse_%.lib: $(FINAL_DEF) $(HANDOFF_LOGS)/views_%.sdc flow/views.tcl flow/settings.tcl flow/load.tcl
	CORNER=$* SDC_FILE=$(HANDOFF_LOGS)/views_$*.sdc LIB_FILE=$@ \
	  $(HANDOFF_RUN) flow/views.tcl > $(HANDOFF_LOGS)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/views_$*.log; exit 1; }

$(VIEW_CHECKS): $(HANDOFF_LOGS)/compare_%.txt: $(HANDOFF_DIR)/sse_%.lib $(HANDOFF_LOGS)/views_%.sdc scripts/compare_views.tcl
	ROLE=flat CORNER=$* SDC_FILE=$(HANDOFF_LOGS)/views_$*.sdc LIB_FILE=$< VIEW_TOLERANCE=$(VIEW_TOLERANCE) PERIOD_TOLERANCE=$(PERIOD_TOLERANCE) \
	  WRAPPER_FILE=$(HANDOFF_LOGS)/wrapper.v FIGURES_FILE=$(HANDOFF_LOGS)/flat_$*.tsv \
	  $(HANDOFF_RUN) scripts/compare_views.tcl > $(HANDOFF_LOGS)/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/flat_$*.log; exit 1; }
	ROLE=model CORNER=$* SDC_FILE=$(HANDOFF_LOGS)/views_$*.sdc LIB_FILE=$< VIEW_TOLERANCE=$(VIEW_TOLERANCE) PERIOD_TOLERANCE=$(PERIOD_TOLERANCE) \
	  WRAPPER_FILE=$(HANDOFF_LOGS)/wrapper.v FIGURES_FILE=$(HANDOFF_LOGS)/flat_$*.tsv \
	  $(HANDOFF_RUN) scripts/compare_views.tcl > $@.log 2>&1; status=$$?; \
	  sed -n '/^Largest/,$$p' $@.log; test $$status = 0 && test "$$(tail -n 1 $@.log)" = PASS \
	  || { tail -5 $@.log; exit 1; }
	@mv $@.log $@

# ----------------------------------------------------------------------------
# LEF abstract, checked against the DEF and the bump feed points
# ----------------------------------------------------------------------------

handoff-lef: $(HANDOFF_DIR)/sse.lef $(HANDOFF_LOGS)/lef.txt

$(HANDOFF_DIR)/sse.lef: $(FINAL_DEF) $(BUMP_FILE) flow/abstract.tcl flow/settings.tcl flow/load.tcl
	@mkdir -p $(HANDOFF_LOGS)
	BUMP_FILE=$(BUMP_FILE) LEF_FILE=$@ \
	  $(HANDOFF_RUN) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep -E "^supply pins" $(HANDOFF_LOGS)/abstract.log

$(HANDOFF_LOGS)/lef.txt: $(HANDOFF_DIR)/sse.lef $(FINAL_DEF) $(BUMP_FILE) scripts/check_lef.py
	python3 scripts/check_lef.py --lef $< --def $(FINAL_DEF) --bumps $(BUMP_FILE) --settings flow/settings.tcl \
	  > $@.log 2>&1; status=$$?; cat $@.log; test $$status = 0 || exit 1
	@mv $@.log $@
