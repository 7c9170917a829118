# ----------------------------------------------------------------------------
# Makefile : sound-speed estimator build
# ----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := flow

# Installed platform and the Python that carries the layout viewer's module
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE       ?= /opt/eda/bin/python3

include tools/tools.mk
# The stages first, since the checks name their outputs as prerequisites
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))
