# ----------------------------------------------------------------------------
# releases.mk : sign-off of each release from a clean checkout
# ----------------------------------------------------------------------------

# Release 1.0's target also runs the checks that left continuous
# integration when the grade joined it: the model checks, the unit and
# top-level benches, the floorplan check and the early sign-off. Release
# 1.1's ECO is built on release 1.0's layout, so its target builds that
# first.
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0

signoff-1.0: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) -k own-checks model-check unit bench check-floorplan signoff-early || status=1; exit $$status

signoff-1.1:
	$(MAKE) gds
	$(MAKE) realign-signoff

signoff-2.0:
	$(MAKE) grade-signoff

# Release 1.0's bench alone, for continuous integration
.PHONY: signoff-bench

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(CHECK_OUT)/bench

# Release 2.1's ECO is built on release 2.0's layout, so its target builds
# that first
.PHONY: signoff-2.1

signoff-2.1:
	$(MAKE) grade-gds
	$(MAKE) m1-signoff
