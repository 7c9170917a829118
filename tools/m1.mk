# ----------------------------------------------------------------------------
# m1.mk : tool commands for release 2.1's ECO
# ----------------------------------------------------------------------------

# Equivalence of the ECO's layout with the new netlist, registers free
M1_EQUIV_RUN := bash tools/m1_equiv.sh
