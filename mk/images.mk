# ----------------------------------------------------------------------------
# images.mk : pictures for the documents
# ----------------------------------------------------------------------------

# The committed pictures are of the closing run's placed and routed layout
FLOORPLAN_IMAGE_DEF ?= $(PLACED_DEF)
FLOORPLAN_IMAGE     := doc/images/sse_floorplan.png

.PHONY: floorplan-image

floorplan-image: $(FLOORPLAN_IMAGE_DEF) flow/floorplan_image.py
	DEF_FILE=$(FLOORPLAN_IMAGE_DEF) LEF_FILES="$(LAYOUT_LEFS)" IMAGE_FILE=$(FLOORPLAN_IMAGE) \
	  $(PYTHON_EXE) flow/floorplan_image.py

# The routed layout, supply wires hidden
LAYOUT_IMAGE := doc/images/sse_layout.png

.PHONY: layout-image

layout-image: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(LAYOUT_IMAGE) IMAGE_RESOLUTION=0.5 \
	  openroad -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 || { tail -20 $(FINAL_DIR)/image.log; exit 1; }

# Release 1.1's layout with the ECO's new cells
REALIGN_IMAGE := doc/images/sse_realign.png

.PHONY: realign-image

realign-image: realign-eco flow/floorplan_image.py
	DEF_FILE=build/realign/final/sse.def LEF_FILES="$(LAYOUT_LEFS)" IMAGE_FILE=$(REALIGN_IMAGE) \
	  HIGHLIGHT_FILE=build/realign/edit/added.txt HIGHLIGHT_TITLE="cells added by the ECO" \
	  $(PYTHON_EXE) flow/floorplan_image.py
