# ------------------------------------------------------------------
# eqcheck.mk
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------

EQ_EXE          ?= eqcheck
EQ_THREADS      ?= 4
EQ_WALL_S       ?= 1800
EQ_BUILD        ?= $(FLOW_BUILD)/eqcheck
EQ_SYNTH_ODB    ?= $(FLOW_RESULTS)/1_synth.odb
EQ_ODB          ?= $(FLOW_RESULTS)/3_place.odb
EQ_STAGES       ?= $(FLOW_BUILD)/synth/stages
EQ_SCAN_OUTPUTS ?= 12
EQ_MACROS        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# The top Makefile's equivalence target runs this recipe.
EQUIVALENCE_RUN = EQ_EXE=$(EQ_EXE) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) EQ_BUILD=$(EQ_BUILD) \
	  EQ_SYNTH_ODB=$(EQ_SYNTH_ODB) EQ_ODB=$(EQ_ODB) EQ_STAGES=$(EQ_STAGES) EQ_SCAN_OUTPUTS=$(EQ_SCAN_OUTPUTS) \
	  EQ_MACROS="$(EQ_MACROS)" EQ_TOP=$(DESIGN_TOP) EQ_FILES="$(DESIGN_FILES)" EQ_TOOLS=$(CURDIR)/tools \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_EXE=$(SYNTH_EXE) LAYOUT_EXE=$(LAYOUT_EXE) \
	bash tools/eqcheck.sh
