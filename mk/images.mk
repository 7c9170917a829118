# ----------------------------------------------------------------------------
# images.mk : pictures for the documents
# ----------------------------------------------------------------------------

# The committed picture is of run p13's placed layout:
#   make floorplan-image FLOORPLAN_IMAGE_DEF=build/p13/place/sse.def
FLOORPLAN_IMAGE_DEF ?= $(PLACED_DEF)
FLOORPLAN_IMAGE     := doc/images/sse_floorplan.png

.PHONY: floorplan-image

floorplan-image: $(FLOORPLAN_IMAGE_DEF) flow/floorplan_image.py
	DEF_FILE=$(FLOORPLAN_IMAGE_DEF) LEF_FILES="$(LAYOUT_LEFS)" IMAGE_FILE=$(FLOORPLAN_IMAGE) \
	  $(PYTHON_EXE) flow/floorplan_image.py
