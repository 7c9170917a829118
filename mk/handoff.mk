# ----------------------------------------------------------------------------
# handoff.mk : views for chip integration
# ----------------------------------------------------------------------------

HANDOFF_DIR := $(LEVEL)/handoff
FINAL_ODB   := $(FINAL_DIR)/sse.odb
FINAL_SPEF  := $(FINAL_DIR)/sse.spef
FINAL_V     := $(FINAL_DIR)/sse.v
FINAL_CHAINS := $(FINAL_DIR)/sse.chains

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
	@ls -l $(HANDOFF_DIR)

handoff-gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/sse.gds

handoff-netlist: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_V) $(FINAL_CHAINS) $(HANDOFF_DIR)/

handoff-spef: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/sse.spef

handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(HANDOFF_DIR)/

# The views are written from the functional constraints without the port
# driving cells, which the chip's own drivers replace.
$(HANDOFF_DIR)/views.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF_DIR)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_DIR)/sse_%.lib: $(FINAL_DEF) $(HANDOFF_DIR)/views.sdc flow/views.tcl
	CORNER=$* FINAL_ODB=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(HANDOFF_DIR)/views.sdc \
	  RESULTS=$(HANDOFF_DIR) $(PNR_RUN) flow/views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }

handoff-liberty: $(HANDOFF_DIR)/sse_SS.lib $(HANDOFF_DIR)/sse_FF.lib

handoff-lef: $(HANDOFF_DIR)/sse_SS.lib
