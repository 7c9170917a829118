# ----------------------------------------------------------------------------
# Makefile : sound-speed estimator build
# ----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := flow

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
