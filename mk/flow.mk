# ----------------------------------------------------------------------------
# flow.mk : layout stages from synthesis to GDS
# ----------------------------------------------------------------------------

THREADS    ?= 8
LEVEL      := build/sse
FLOW_SDC   := constraints/flow.sdc
TEST_SDC   := constraints/flow_test.sdc

RTL_FILES  := rtl/sse_pkg.sv $(filter-out rtl/sse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR     := $(LEVEL)/synth
FLOORPLAN_DIR := $(LEVEL)/floorplan
PLACE_DIR     := $(LEVEL)/place
CTS_DIR       := $(LEVEL)/cts
ROUTE_DIR     := $(LEVEL)/route
FINAL_DIR     := $(LEVEL)/final

NETLIST       := $(SYNTH_DIR)/sse.v
CELL_LEF_DIR  := $(LEVEL)/lef
CELL_LEFS     := $(CELL_LEF_DIR)/cells.sha
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/sse.def
PLACED_DEF    := $(PLACE_DIR)/sse.def
CTS_ODB       := $(CTS_DIR)/sse.odb
ROUTED_ODB    := $(ROUTE_DIR)/sse.odb
FINAL_DEF     := $(FINAL_DIR)/sse.def
FINAL_GDS     := $(FINAL_DIR)/sse.gds

.PHONY: synth floorplan place cts route finish gds flow check-floorplan check-layout FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
place:     $(PLACED_DEF)
cts:       $(CTS_ODB)
route:     $(ROUTED_ODB)
finish:    $(FINAL_DEF)
gds:       $(FINAL_GDS)
flow:      gds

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
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) $(CELL_LEFS) $(addprefix flow/,settings.tcl load.tcl floorplan.tcl macros.tcl channels.tcl pdn.tcl supply.tcl pins.tcl scan_swap.tcl bumps.tcl)
PLACE_INPUTS     := $(FLOORPLAN_DEF) $(FLOW_SDC) $(TEST_SDC) $(addprefix flow/,settings.tcl load.tcl place.tcl scan_stitch.tcl)
CTS_INPUTS       := $(PLACED_DEF) $(FLOW_SDC) $(TEST_SDC) $(LAYOUT_HOOKS) $(addprefix flow/,settings.tcl load.tcl cts.tcl clock_balance.tcl)
ROUTE_INPUTS     := $(CTS_ODB) $(FLOW_SDC) $(TEST_SDC) $(LAYOUT_HOOKS) $(addprefix flow/,settings.tcl load.tcl route.tcl clock_balance.tcl)
FINISH_INPUTS    := $(ROUTED_ODB) $(FLOW_SDC) $(TEST_SDC) $(LAYOUT_HOOKS) $(addprefix flow/,settings.tcl load.tcl supply.tcl finish.tcl)
GDS_INPUTS       := $(FINAL_DEF) flow/gds.py

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) $(CELL_LEFS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(CTS_DIR)/inputs.sha: $(PLACED_DEF) FORCE
	$(call stamp,$(CTS_INPUTS))

$(ROUTE_DIR)/inputs.sha: $(CTS_ODB) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FINAL_DIR)/inputs.sha: $(ROUTED_ODB) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FINAL_DIR)/gds.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(GDS_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Cell abstracts for the layout stages, from the kit's
KIT_CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

$(CELL_LEFS): flow/cell_lefs.py $(KIT_CELL_LEFS)
	@mkdir -p $(CELL_LEF_DIR)
	python3 flow/cell_lefs.py $(CELL_LEF_DIR) $(KIT_CELL_LEFS)
	@sha256sum $(CELL_LEF_DIR)/*.lef > $@

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) $(SYNTH_DIR) $(THREADS) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(SYNTH_DIR)/synth.log

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS=$(FLOORPLAN_DIR) CELL_LEF_DIR=$(CELL_LEF_DIR) \
	  $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E "^outline|^channels|^scan swap|^bumps" $(FLOORPLAN_DIR)/floorplan.log

$(PLACED_DEF): $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) RESULTS=$(PLACE_DIR) THREADS=$(THREADS) CELL_LEF_DIR=$(CELL_LEF_DIR) \
	  SCAN_CHAINS=$(PLACE_DIR)/sse.chains $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E "^scan|^Design area|^worst slack|^tns" $(PLACE_DIR)/place.log

$(CTS_ODB): $(CTS_DIR)/inputs.sha
	PLACED_ODB=$(PLACE_DIR)/sse.odb SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) RESULTS=$(CTS_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	  || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E "CTS-0901|^clock trunk|^Design area|^worst slack|^tns" $(CTS_DIR)/cts.log

$(ROUTED_ODB): $(ROUTE_DIR)/inputs.sha
	CTS_ODB=$(CTS_ODB) SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) RESULTS=$(ROUTE_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	  || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E "GRT-9011|^worst slack" $(ROUTE_DIR)/route.log

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	ROUTED_ODB=$(ROUTED_ODB) SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) RESULTS=$(FINAL_DIR) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	  || { tail -30 $(FINAL_DIR)/finish.log; exit 1; }
	cp $(PLACE_DIR)/sse.chains $(FINAL_DIR)/sse.chains
	@grep -E "^wiring faults|^unrouted|^Design area|^worst slack|^tns" $(FINAL_DIR)/finish.log

LAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeram7_2048x39.lef fakeram7_256x256.lef)
LAYOUT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FINAL_GDS): $(FINAL_DIR)/gds.sha
	DEF_FILE=$(FINAL_DEF) GDS_FILE=$@ LEF_FILES="$(LAYOUT_LEFS)" CELL_GDS="$(LAYOUT_GDS)" \
	  $(PYTHON_EXE) flow/gds.py

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-layout: $(FINAL_DEF)
	@mkdir -p $(LEVEL)/check
	FINAL_ODB=$(FINAL_DIR)/sse.odb SPEF_FILE=$(FINAL_DIR)/sse.spef SDC_FILE=$(FLOW_SDC) TEST_SDC_FILE=$(TEST_SDC) RESULTS=$(LEVEL)/check \
	  $(PNR_RUN) scripts/check_layout.tcl > $(LEVEL)/check/check_layout.log 2>&1; status=$$?; \
	  grep -E "^layout_|^PASS|^FAIL" $(LEVEL)/check/check_layout.log; exit $$status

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
