# ----------------------------------------------------------------------------
# realign.mk : release 1.1 sources, patched from release 1.0
# ----------------------------------------------------------------------------

# Release 1.1 is an ECO on the layout of release 1.0. rtl/, tb/, model/ and
# tests/ keep release 1.0's text, and the patches in eco/realign/ are applied
# to a copy of them. New test cases are generated in the copy by its own
# patched model.
REALIGN        := build/realign
REALIGN_SRC    := $(REALIGN)/src
REALIGN_PATCHES = $(sort $(wildcard eco/realign/*.patch))
REALIGN_CASES   = $(shell cat eco/realign/cases.txt 2>/dev/null)
REALIGN_DESIGN := eco/realign/design.json

REALIGN_TREE_INPUTS = $(REALIGN_PATCHES) $(wildcard eco/realign/cases.txt) \
  $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py model/sse_model/*.py tests/cases/*.hex))

.PHONY: realign-src realign-bench

realign-src: $(REALIGN_SRC)/tree.sha

$(REALIGN)/src.inputs.sha: FORCE
	$(call stamp,$(REALIGN_TREE_INPUTS))

$(REALIGN_SRC)/tree.sha: $(REALIGN)/src.inputs.sha
	rm -rf $(REALIGN_SRC)
	mkdir -p $(REALIGN_SRC)
	cp -a rtl tb model tests $(REALIGN_SRC)/
	@set -e; for patch in $(REALIGN_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(REALIGN_SRC) < $$patch; \
	done
	@if [ -n "$(REALIGN_CASES)" ]; then \
	  python3 $(REALIGN_SRC)/model/gen_cases.py --out $(REALIGN_SRC)/tests/cases --only $(REALIGN_CASES) \
	    > $(REALIGN)/cases.log 2>&1 || { cat $(REALIGN)/cases.log; exit 1; }; \
	fi
	cd $(REALIGN_SRC) && find . -type f ! -name tree.sha | sort | xargs sha256sum > tree.sha

realign-bench: realign-src
	DESIGN=$(REALIGN_DESIGN) BUILD=$(REALIGN)/bench bash tests/run_bench.sh

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------

REALIGN_CONFIG      := signoff/sse_realign.toml
REALIGN_SIGNOFF_OUT := build/signoff/realign
REALIGN_RTL          = $(REALIGN_SRC)/rtl/sse_pkg.sv $(filter-out %/sse_pkg.sv,$(sort $(wildcard $(REALIGN_SRC)/rtl/*.sv)))

# The project's own checks on the ECO layout are release 1.0's targets, run
# on the ECO's files. The -o options keep make from rebuilding the ECO's
# netlists and layout with release 1.0's stages.
REALIGN_OWN_VARS = LEVEL=$(REALIGN) RTL_FILES="$(REALIGN_RTL)" \
  -o $(REALIGN)/synth/sse.v -o $(REALIGN)/final/sse.def -o $(REALIGN)/final/sse.gds \
  SCAN_OUT=$(REALIGN)/scan SHIFT_ACTIVITY=$(REALIGN)/scan/shift/shift.vcd \
  ANALYSIS_DIR=$(REALIGN)/analysis ANALYSIS_DEF=$(REALIGN)/final/sse.def \
  ANALYSIS_CHAINS=$(REALIGN)/final/sse.chains ANALYSIS_GDS=$(REALIGN)/final/sse.gds \
  SIGNOFF_OUT=$(REALIGN_SIGNOFF_OUT)

.PHONY: realign-function realign-signoff realign-own-checks realign-xcheck realign-handoff

realign-function: realign-src
	signoff run $(REALIGN_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CHECK_OUT)/realign_function

realign-signoff: realign-src realign-gds
	signoff run $(REALIGN_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REALIGN_SIGNOFF_OUT); status=$$?; \
	  $(MAKE) -k realign-own-checks || status=1; exit $$status

# In this order: the shift IR reads the shift simulation's activity
realign-own-checks: realign-xcheck realign-proof
	$(MAKE) -k chain-check shift-sim check-layout clock-report cell-share ir-shift $(REALIGN_OWN_VARS)

# The ECO's layout keeps release 1.0's logic outside the cones, whose
# registers the synthesis hints of the patched RTL do not follow, and the
# direct proof of the layout against the RTL ends undecided. The proof is
# made in two steps instead: the resynthesized netlist against the patched
# RTL, and the layout against that netlist register by register.
.PHONY: realign-proof

realign-proof: $(REALIGN)/equiv/proved

$(REALIGN)/equiv/proved: $(REALIGN)/final/sse.def $(REALIGN)/synth/sse.v
	@rm -f $@
	$(EQUIV_RUN) $(REALIGN)/synth/sse.v $(REALIGN)/equiv/synth/run $(REALIGN)/synth/stages $(THREADS) $(REALIGN_RTL)
	$(ECO_EQUIV_RUN) $(REALIGN)/synth/sse.v $(REALIGN)/final/sse.v $(REALIGN)/equiv/final/run $(THREADS) functional
	@touch $@

realign-xcheck: realign-src
	SIM_RUN="$(SIM_RUN)" RTL_DIR=$(REALIGN_SRC)/rtl BUILD=$(REALIGN)/xcheck bash tests/xcheck/run_xcheck.sh

realign-handoff: realign-gds
	$(MAKE) handoff $(REALIGN_OWN_VARS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The ECO's mutants and coverage take as long as release 1.0's, so CI runs
# its bench alone and make signoff runs the rest.
.PHONY: realign-function-ci realign-check-layout realign-chain-check

realign-function-ci: realign-src
	signoff run $(REALIGN_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CHECK_OUT)/realign_ci

realign-check-layout: realign-eco
	$(MAKE) check-layout chain-check $(REALIGN_OWN_VARS)
