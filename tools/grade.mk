# ----------------------------------------------------------------------------
# grade.mk : tool commands for the 1.25 GHz grade
# ----------------------------------------------------------------------------

# Synthesis of the grade, a Tcl script with its arguments
GRADE_SYNTH_SCRIPT := tools/synth_1g25.tcl
GRADE_SYNTH_RUN    := $(SYNTH) $(GRADE_SYNTH_SCRIPT)
