# ----------------------------------------------------------------------------
# tools.mk : tool commands for the make flow
# ----------------------------------------------------------------------------

# Synthesis, a Tcl script with its arguments
SYNTH       := gatesyn
SYNTH_RUN   := $(SYNTH) tools/synth.tcl

# Place and route, an OpenROAD Tcl script run to its end, with the router's
# own steps behind hooks
PNR         := laypnr
PNR_RUN     := $(PNR) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation and equivalence
SIM         := poppy
SIM_RUN     := $(SIM) sim --threads 2 --build-threads 2
EQUIV       := eqcheck
EQUIV_RUN   := bash tools/equiv.sh

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: check-tools

check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
