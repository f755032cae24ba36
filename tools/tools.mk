# ------------------------------------------------------------------
# tools.mk
# Synthesis and layout tools of the flow
# ------------------------------------------------------------------

# ================================================================
# Synthesis
# ================================================================

SYNTH_EXE  ?= gatesyn
SYNTH_SCRIPT_FILE := $(CURDIR)/tools/synth.tcl

# Fresh runs until the outline is frozen, so no build cache is kept.
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# leakage price against SLVT; 0.04 is the tool's default
SYNTH_LEAK_PRICE ?= 0.04

# ================================================================
# Place and route
# ================================================================

# The layout tool takes OpenROAD's command line, Tcl and ORFS stages, but
# writes a database that OpenROAD can't read: stages hand over DEF.
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_RUN  = $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS)

# ================================================================
# Equivalence
# ================================================================

include $(CURDIR)/tools/eqcheck.mk
