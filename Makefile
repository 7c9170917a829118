# ----------------------------------------------------------------------------
# Makefile : sound-speed estimator build
# ----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := flow

include tools/tools.mk
# The stages first, since the checks name their outputs as prerequisites
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))
