# ----------------------------------------------------------------------------
# scan.mk : chain check and shift simulation of the last stage
# ----------------------------------------------------------------------------

NETLIST_FINAL ?= $(LEVEL)/final/sse.v
CHAINS_FINAL  ?= $(LEVEL)/final/sse.chains
SCAN_OUT      ?= build/scan

CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeram7_2048x39.lef fakeram7_256x256.lef)

.PHONY: chain-check shift-sim

chain-check:
	python3 scripts/check_chains.py --netlist $(NETLIST_FINAL) --chains $(CHAINS_FINAL) --lef $(CELL_LEFS)

# The four-state simulator's run command comes from tools/ as SIM_RUN. The
# activity of a steady shift lands in $(SCAN_OUT)/shift/shift.vcd.
shift-sim:
	SIM_RUN="$(SIM_RUN)" NETLIST=$(NETLIST_FINAL) CHAINS=$(CHAINS_FINAL) BUILD=$(SCAN_OUT)/shift \
	  bash tests/scan/run_shift.sh
