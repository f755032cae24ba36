# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the block for chip integration
# ------------------------------------------------------------------

# The top Makefile sets the flow's folders first. These defaults serve
# a make run that reads this file ahead of it.
FLOW_BUILD      ?= $(CURDIR)/build/flow
FLOW_RESULTS    ?= $(FLOW_BUILD)/results/asap7/prestatyn_ransac/base

HANDOFF_DIR     ?= $(CURDIR)/build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_NAME     = prestatyn_ransac
HANDOFF_VIEW     = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_CHAINS   = 12
HANDOFF_SRAMS    = fakeram_256x64 fakeram7_256x32 fakeram7_64x256

HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(HANDOFF_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cell libraries of one corner (SS, TT or FF), RVT first for the units,
# then the SRAMs' views, which are typical only.
handoff_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                 AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                 SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
               $(foreach macro,$(HANDOFF_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW)_$(mode).sdc)
HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))

HANDOFF_FILES = $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_LIBS) $(HANDOFF_VIEW).v \
                $(HANDOFF_VIEW)_scan_chains.txt $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_VIEW)_clock.rpt

# Extraction runs in OpenROAD from the DEF: it gives exactly the sign-off
# command's parasitics, where the layout tool's own extraction read 8%
# more capacitance over the same nets.
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_WORK=$(HANDOFF_WORK)

.PHONY: handoff handoff-repeat handoff-selftest handoff-views handoff-layout

# ================================================================
# Final layout
# ================================================================

# The views read the flow's final files and never name them as
# prerequisites, since make would then rerun the whole flow over a build
# whose sources are newer. A stamp of their sizes and dates changes only
# when they do, and the views follow it.
HANDOFF_FINAL  = $(addprefix $(FLOW_RESULTS)/6_final.,odb def v gds)
HANDOFF_LAYOUT = $(HANDOFF_WORK)/layout.txt

$(HANDOFF_LAYOUT): handoff-layout
	mkdir -p $(HANDOFF_WORK)
	ls -l --time-style=full-iso $(HANDOFF_FINAL) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ================================================================
# All views
# ================================================================

handoff: $(HANDOFF_FILES)
	python3 flow/handoff_check.py corners $(HANDOFF_LIBS)
	@echo "hand-off views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES))

# ================================================================
# GDS and netlist
# ================================================================

$(HANDOFF_VIEW).gds: $(HANDOFF_LAYOUT)
	cp $(FLOW_RESULTS)/6_final.gds $@.tmp
	cmp $(FLOW_RESULTS)/6_final.gds $@.tmp
	mv $@.tmp $@

$(HANDOFF_VIEW).v: $(HANDOFF_LAYOUT)
	cp $(FLOW_RESULTS)/6_final.v $@.tmp
	mv $@.tmp $@

$(HANDOFF_VIEW)_scan_chains.txt: $(HANDOFF_VIEW).v flow/handoff_scan.py
	python3 flow/handoff_scan.py --netlist $< --chains $(HANDOFF_CHAINS) --out $@.tmp
	mv $@.tmp $@

# ================================================================
# Parasitics
# ================================================================

$(HANDOFF_SPEFS) &: $(HANDOFF_LAYOUT) flow/handoff_spef.tcl
	$(HANDOFF_ENV) HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
	  HANDOFF_LIB="$(firstword $(call handoff_libs,TT))" \
	  $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/spef.log; exit 1)
	grep "RCX-0045" $(HANDOFF_WORK)/spef.log

# ================================================================
# LEF abstract
# ================================================================

# The abstract is read back and placed twice beside itself before it
# replaces the last one.
$(HANDOFF_VIEW).lef: $(HANDOFF_LAYOUT) flow/handoff_lef.tcl flow/handoff_lef_check.tcl
	$(HANDOFF_ENV) HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_LEF=$@.tmp \
	  $(LAYOUT_RUN) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/lef.log; exit 1)
	$(HANDOFF_ENV) HANDOFF_LEF=$@.tmp HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def \
	  $(LAYOUT_RUN) flow/handoff_lef_check.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1 \
	  || (grep -E "ERROR|FAIL|Error" $(HANDOFF_WORK)/lef_check.log; exit 1)
	grep "^lef check" $(HANDOFF_WORK)/lef_check.log
	mv $@.tmp $@

# ================================================================
# Clock arrivals and timing models
# ================================================================

# mode and corner of a stem such as func_SS
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# One session for each mode and corner, on the committed constraints.
# The timing model counts an input's driving cell into every arc, so it
# is written in a session of its own from a copy without set_driving_cell.
$(HANDOFF_WORK)/arrival_%.txt: $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) flow/handoff_timing.tcl constraints/func.sdc \
                               constraints/shift.sdc
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
	  HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_VIEW)_$(call handoff_corner,$*).spef \
	  HANDOFF_SDC=constraints/$(call handoff_mode,$*).sdc HANDOFF_ARRIVALS=$@.tmp \
	  $(LAYOUT_RUN) flow/handoff_timing.tcl > $(HANDOFF_WORK)/arrival_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/arrival_$*.log; exit 1)
	grep "^worst\|^arrival" $(HANDOFF_WORK)/arrival_$*.log
	mv $@.tmp $@

$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc $(HANDOFF_LAYOUT)
	grep -q "^set_driving_cell" $<
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_VIEW)_%.lib: $(HANDOFF_LAYOUT) $(HANDOFF_VIEW)_%.spef $(HANDOFF_WORK)/func_model.sdc \
                       flow/handoff_timing.tcl flow/handoff_check.py
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_VIEW)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_MODEL=$@.tmp HANDOFF_CORNER=$* \
	  $(LAYOUT_RUN) flow/handoff_timing.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1)
	python3 flow/handoff_check.py liberty $@.tmp
	mv $@.tmp $@

# ================================================================
# Stand-alone constraints
# ================================================================

# Each SDC must read without a warning beside the netlist and Liberty
# alone, at every corner.
$(HANDOFF_VIEW)_%.sdc: constraints/%.sdc $(HANDOFF_ARRIVALS) $(HANDOFF_VIEW).v flow/handoff_sdc.py \
                       flow/handoff_sdc_check.tcl
	python3 flow/handoff_sdc.py --sdc $< --mode $* --corners "$(HANDOFF_CORNERS)" \
	  --arrivals $(HANDOFF_WORK) --out $@.tmp
	@set -e; $(foreach corner,$(HANDOFF_CORNERS), \
	  log=$(HANDOFF_WORK)/sdc_$*_$(corner).log; \
	  $(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$(corner))" HANDOFF_NETLIST=$(HANDOFF_VIEW).v \
	    HANDOFF_SDC=$@.tmp HANDOFF_CORNER=$(corner) \
	    $(LAYOUT_RUN) flow/handoff_sdc_check.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  python3 flow/handoff_check.py sdc-log $$log;)
	mv $@.tmp $@

# ================================================================
# Clock report
# ================================================================

# The project's clock checks at the slow and fast corner, on the
# hand-off parasitics, with the mean arrivals that the SDCs use.
HANDOFF_CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_SDC=constraints/func.sdc

$(HANDOFF_VIEW)_clock.rpt: $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) $(HANDOFF_ARRIVALS) checks/sram_clocks.tcl \
                           checks/clock_tree.tcl checks/layout_session.tcl
	rm -f $(HANDOFF_WORK)/clock_*.txt
	set -e; for corner in slow fast; do \
	  tag=$$([ $$corner = slow ] && echo SS || echo FF); \
	  for check in sram_clocks clock_tree; do \
	    $(HANDOFF_CLOCK_ENV) CHECK_SPEF=$(HANDOFF_VIEW)_$$tag.spef CHECK_CORNER=$$corner \
	      CHECK_REPORT=$(HANDOFF_WORK)/clock_$${check}_$$tag.txt $(FLOW_VIEW) checks/$$check.tcl \
	      > $(HANDOFF_WORK)/clock_$${check}_$$tag.log 2>&1 \
	      || { grep "^FAIL" $(HANDOFF_WORK)/clock_$${check}_$$tag.log; exit 1; }; \
	    tail -1 $(HANDOFF_WORK)/clock_$${check}_$$tag.txt; \
	  done; \
	done
	python3 flow/handoff_clock.py --work $(HANDOFF_WORK) --corners "$(HANDOFF_CORNERS)" \
	  --modes "$(HANDOFF_MODES)" --out $@.tmp
	mv $@.tmp $@

# ================================================================
# Repeat, self-test and committed views
# ================================================================

# A second build of the LEF and Liberty views from the same layout must
# agree with the first within 1% or 0.5 ps.
handoff-repeat: $(HANDOFF_VIEW).lef $(HANDOFF_LIBS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_DIR=$(HANDOFF_WORK)/repeat \
	  $(HANDOFF_WORK)/repeat/$(HANDOFF_NAME).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/repeat/$(HANDOFF_NAME)_$(corner).lib)
	python3 flow/handoff_check.py repeat $(HANDOFF_VIEW).lef $(HANDOFF_WORK)/repeat/$(HANDOFF_NAME).lef
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  python3 flow/handoff_check.py repeat $(HANDOFF_VIEW)_$$corner.lib \
	    $(HANDOFF_WORK)/repeat/$(HANDOFF_NAME)_$$corner.lib; \
	done

# Each broken copy must be refused: a LEF without one pin and one cut
# short, a model without one setup arc and one 3% slower, the corners in
# the wrong order, an SDC that names a port the block lacks, and a
# netlist with one scan connection cut.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest

handoff-selftest: $(HANDOFF_VIEW).lef $(HANDOFF_LIBS) $(HANDOFF_VIEW)_func.sdc $(HANDOFF_VIEW).v
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/handoff_check.py break-lef $(HANDOFF_VIEW).lef $(HANDOFF_SELFTEST)
	set -e; for broken in no_pin cut_short; do \
	  status=0; $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_SELFTEST)/$$broken.lef \
	    HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def $(LAYOUT_RUN) flow/handoff_lef_check.tcl \
	    > $(HANDOFF_SELFTEST)/$$broken.log 2>&1 || status=$$?; \
	  grep -E "^FAIL|ERROR" $(HANDOFF_SELFTEST)/$$broken.log | head -3 || true; \
	  if [ $$status -eq 0 ]; then echo "selftest: LEF check passed $$broken.lef"; exit 1; fi; \
	done
	python3 flow/handoff_check.py break-liberty $(HANDOFF_VIEW)_SS.lib $(HANDOFF_SELFTEST)
	! python3 flow/handoff_check.py liberty $(HANDOFF_SELFTEST)/no_setup.lib
	! python3 flow/handoff_check.py repeat $(HANDOFF_VIEW)_SS.lib $(HANDOFF_SELFTEST)/scaled.lib
	! python3 flow/handoff_check.py corners $(HANDOFF_VIEW)_FF.lib $(HANDOFF_VIEW)_TT.lib $(HANDOFF_VIEW)_SS.lib
	sed 's/get_ports corr_ready\]/get_ports corr_ready_missing]/' $(HANDOFF_VIEW)_func.sdc > $(HANDOFF_SELFTEST)/bad.sdc
	! grep -q corr_ready_missing $(HANDOFF_VIEW)_func.sdc && grep -q corr_ready_missing $(HANDOFF_SELFTEST)/bad.sdc
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_NETLIST=$(HANDOFF_VIEW).v \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/bad.sdc HANDOFF_CORNER=SS \
	  $(LAYOUT_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_SELFTEST)/bad_sdc.log 2>&1 || true
	! python3 flow/handoff_check.py sdc-log $(HANDOFF_SELFTEST)/bad_sdc.log
	python3 flow/handoff_check.py break-netlist $(HANDOFF_VIEW).v $(HANDOFF_SELFTEST)/cut.v
	! python3 flow/handoff_scan.py --netlist $(HANDOFF_SELFTEST)/cut.v --chains $(HANDOFF_CHAINS) \
	  --out $(HANDOFF_SELFTEST)/cut_chains.txt
	@echo "hand-off selftest: PASS"

handoff-views: $(HANDOFF_VIEW).lef $(HANDOFF_LIBS)
	mkdir -p views
	cp $^ views/
