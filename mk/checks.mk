# ----------------------------------------------------------------------------
# checks.mk : model, benches and sign-off targets
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sse.toml
CHECK_OUT      := build/checks

.PHONY: model-check cases unit bench xcheck signoff-function signoff-early signoff check-lock

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-check:
	python3 model/schedule.py
	python3 model/check_normal.py

cases:
	python3 model/gen_cases.py --out tests/cases

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

unit:
	@set -e; for script in tests/unit/run_*.sh; do echo "--- $$script"; bash $$script; done

bench:
	bash tests/run_bench.sh

# The four-state simulator's run command comes from tools/ as SIM_RUN
xcheck:
	SIM_RUN="$(SIM_RUN)" bash tests/xcheck/run_xcheck.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

check-lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CHECK_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CHECK_OUT)/early

# The whole sign-off of the layout that make builds, then the project's own
# scripts on it; the own scripts run even where the command fails, and the
# first failure decides the exit status.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

# Each release has a target of its own in releases.mk; this runs all three
# and fails when any of them fails.
signoff:
	status=0; \
	  $(MAKE) signoff-1.0 || status=1; \
	  $(MAKE) signoff-1.1 || status=1; \
	  $(MAKE) signoff-2.0 || status=1; \
	  $(MAKE) signoff-2.1 || status=1; exit $$status

.PHONY: own-checks

# In this order: the shift IR reads the shift simulation's activity
own-checks: xcheck chain-check shift-sim check-layout clock-report cell-share ir-shift equivalence
