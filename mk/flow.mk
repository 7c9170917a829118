# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement stages
# ----------------------------------------------------------------------------

THREADS    ?= 8
LEVEL      := build/sse
FLOW_SDC   := constraints/flow.sdc

RTL_FILES  := rtl/sse_pkg.sv $(filter-out rtl/sse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR     := $(LEVEL)/synth
FLOORPLAN_DIR := $(LEVEL)/floorplan
PLACE_DIR     := $(LEVEL)/place

NETLIST       := $(SYNTH_DIR)/sse.v
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/sse.def
PLACED_DEF    := $(PLACE_DIR)/sse.def

.PHONY: synth floorplan place flow check-floorplan FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
place:     $(PLACED_DEF)
flow:      place

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes, not their
# dates: each stamp holds a hash of the inputs and is rewritten only when
# that hash differs.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) $(addprefix flow/,settings.tcl load.tcl floorplan.tcl macros.tcl channels.tcl pdn.tcl pins.tcl scan_swap.tcl bumps.tcl)
PLACE_INPUTS     := $(FLOORPLAN_DEF) $(FLOW_SDC) $(addprefix flow/,settings.tcl load.tcl place.tcl)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) $(SYNTH_DIR) $(THREADS) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(SYNTH_DIR)/synth.log

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E "^outline|^channels|^scan swap|^bumps" $(FLOORPLAN_DIR)/floorplan.log

$(PLACED_DEF): $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) SDC_FILE=$(FLOW_SDC) RESULTS=$(PLACE_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E "^Design area|^worst slack|^tns" $(PLACE_DIR)/place.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: place
	python3 scripts/check_floorplan.py --netlist $(NETLIST) --floorplan $(FLOORPLAN_DEF) \
	  --placed $(PLACED_DEF) --settings flow/settings.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: place-image

place-image: $(PLACE_DIR)/sse.png

$(PLACE_DIR)/sse.png: $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ \
	  openroad -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1

# ----------------------------------------------------------------------------
# Placed timing by mode and corner
# ----------------------------------------------------------------------------

TIMING_MODES   := func shift capture
TIMING_CORNERS := SS FF
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(PLACE_DIR)/timing_$(mode)_$(corner).txt))

.PHONY: timing-report

timing-report: $(TIMING_REPORTS)
	@grep -H -E "^timing|^worst slack|^tns" $(TIMING_REPORTS)

$(PLACE_DIR)/timing_%.txt: $(PLACED_DEF) flow/report_timing.tcl $(wildcard constraints/*.sdc)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DEF_FILE=$(PLACED_DEF) \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@
