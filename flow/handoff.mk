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

HANDOFF_SPEF     = $(HANDOFF_VIEW).spef
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_VIEW)_$(mode)_$(corner).sdc))
HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))

HANDOFF_FILES = $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_LIBS) $(HANDOFF_VIEW).v \
                $(HANDOFF_VIEW)_scan_chains.txt $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_VIEW)_clock.rpt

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
# whose sources are newer. A stamp of their contents changes only when
# one of them does, and the views follow it. A copy or a touch that
# leaves the contents alone rebuilds nothing.
HANDOFF_FINAL  = $(addprefix 6_final.,odb def v gds)
HANDOFF_LAYOUT = $(HANDOFF_WORK)/layout.txt

$(HANDOFF_LAYOUT): handoff-layout
	mkdir -p $(HANDOFF_WORK)
	cd $(FLOW_RESULTS) && sha256sum $(HANDOFF_FINAL) > $@.new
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

# One extraction with the kit's only RC rules, read by the timing
# sessions of every corner.
$(HANDOFF_SPEF): $(HANDOFF_LAYOUT) flow/handoff_spef.tcl
	$(HANDOFF_ENV) HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def HANDOFF_SPEF=$@.tmp \
	  HANDOFF_LIB="$(firstword $(call handoff_libs,TT))" \
	  $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/spef.log; exit 1)
	grep "RCX-0045" $(HANDOFF_WORK)/spef.log
	mv $@.tmp $@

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
$(HANDOFF_WORK)/arrival_%.txt: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) flow/handoff_timing.tcl constraints/func.sdc \
                               constraints/shift.sdc
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
	  HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=constraints/$(call handoff_mode,$*).sdc HANDOFF_ARRIVALS=$@.tmp \
	  $(LAYOUT_RUN) flow/handoff_timing.tcl > $(HANDOFF_WORK)/arrival_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/arrival_$*.log; exit 1)
	grep "^worst\|^arrival" $(HANDOFF_WORK)/arrival_$*.log
	mv $@.tmp $@

$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc $(HANDOFF_LAYOUT)
	grep -q "^set_driving_cell" $<
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_VIEW)_%.lib: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_WORK)/func_model.sdc \
                       flow/handoff_timing.tcl flow/handoff_check.py
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_MODEL=$@.tmp HANDOFF_CORNER=$* \
	  $(LAYOUT_RUN) flow/handoff_timing.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1)
	grep "^model area" $(HANDOFF_WORK)/model_$*.log
	python3 flow/handoff_check.py liberty --def $(FLOW_RESULTS)/6_final.def $@.tmp
	mv $@.tmp $@

# ================================================================
# Stand-alone constraints
# ================================================================

# One plain SDC for each mode and corner. It must hold SDC commands and
# object queries alone, and read without a warning at its own corner
# beside the netlist and Liberty alone.
$(HANDOFF_VIEW)_%.sdc: $(HANDOFF_WORK)/arrival_%.txt constraints/func.sdc constraints/shift.sdc \
                       $(HANDOFF_VIEW).v flow/handoff_sdc.py flow/handoff_sdc_check.tcl flow/handoff_check.py
	python3 flow/handoff_sdc.py --sdc constraints/$(call handoff_mode,$*).sdc --mode $(call handoff_mode,$*) \
	  --corner $(call handoff_corner,$*) --arrivals $< --out $@.tmp
	python3 flow/handoff_check.py sdc-plain $@.tmp
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" HANDOFF_NETLIST=$(HANDOFF_VIEW).v \
	  HANDOFF_SDC=$@.tmp HANDOFF_CORNER=$(call handoff_corner,$*) \
	  $(LAYOUT_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)
	python3 flow/handoff_check.py sdc-log $(HANDOFF_WORK)/sdc_$*.log
	mv $@.tmp $@

# ================================================================
# Clock report
# ================================================================

# The project's clock checks at the slow and fast corner, on the
# hand-off parasitics, with the mean arrivals that the SDCs use.
HANDOFF_CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_SDC=constraints/func.sdc

$(HANDOFF_VIEW)_clock.rpt: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_ARRIVALS) checks/sram_clocks.tcl \
                           checks/clock_tree.tcl checks/layout_session.tcl
	rm -f $(HANDOFF_WORK)/clock_*.txt
	set -e; for corner in slow fast; do \
	  tag=$$([ $$corner = slow ] && echo SS || echo FF); \
	  for check in sram_clocks clock_tree; do \
	    $(HANDOFF_CLOCK_ENV) CHECK_SPEF=$(HANDOFF_SPEF) CHECK_CORNER=$$corner \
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
# short, a model without one setup arc, one 3% slower and one with the
# model writer's own area, the corners in the wrong order, an SDC that names
# a port the block lacks, SDCs with one Tcl construct each (set, expr, a
# variable, if, a braced list), and a netlist with one scan connection
# cut.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_SDC = $(HANDOFF_VIEW)_func_SS.sdc

handoff-selftest: $(HANDOFF_VIEW).lef $(HANDOFF_LIBS) $(HANDOFF_SELFTEST_SDC) $(HANDOFF_VIEW).v
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/handoff_check.py break-lef $(HANDOFF_VIEW).lef $(HANDOFF_SELFTEST)
	set -e; for broken in no_pin cut_short; do \
	  status=0; $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_SELFTEST)/$$broken.lef \
	    HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def $(LAYOUT_RUN) flow/handoff_lef_check.tcl \
	    > $(HANDOFF_SELFTEST)/$$broken.log 2>&1 || status=$$?; \
	  grep -E "^FAIL|ERROR" $(HANDOFF_SELFTEST)/$$broken.log | head -3 || true; \
	  if [ $$status -eq 0 ]; then echo "selftest: LEF check passed $$broken.lef"; exit 1; fi; \
	done
	python3 flow/handoff_check.py break-liberty $(HANDOFF_VIEW)_SS.lib $(HANDOFF_SELFTEST) $(HANDOFF_WORK)/model_SS.raw
	! python3 flow/handoff_check.py liberty --def $(FLOW_RESULTS)/6_final.def $(HANDOFF_SELFTEST)/no_setup.lib
	! python3 flow/handoff_check.py liberty --def $(FLOW_RESULTS)/6_final.def $(HANDOFF_SELFTEST)/cell_area.lib
	! python3 flow/handoff_check.py repeat $(HANDOFF_VIEW)_SS.lib $(HANDOFF_SELFTEST)/scaled.lib
	! python3 flow/handoff_check.py corners $(HANDOFF_VIEW)_FF.lib $(HANDOFF_VIEW)_TT.lib $(HANDOFF_VIEW)_SS.lib
	sed 's/get_ports corr_ready\]/get_ports corr_ready_missing]/' $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_SELFTEST)/bad.sdc
	! grep -q corr_ready_missing $(HANDOFF_SELFTEST_SDC) && grep -q corr_ready_missing $(HANDOFF_SELFTEST)/bad.sdc
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_NETLIST=$(HANDOFF_VIEW).v \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/bad.sdc HANDOFF_CORNER=SS \
	  $(LAYOUT_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_SELFTEST)/bad_sdc.log 2>&1 || true
	! python3 flow/handoff_check.py sdc-log $(HANDOFF_SELFTEST)/bad_sdc.log
	python3 flow/handoff_check.py sdc-plain $(HANDOFF_SELFTEST_SDC)
	python3 flow/handoff_check.py break-sdc $(HANDOFF_SELFTEST_SDC) $(HANDOFF_SELFTEST)
	for construct in set expr variable if list; do \
	  if python3 flow/handoff_check.py sdc-plain $(HANDOFF_SELFTEST)/tcl_$$construct.sdc; then \
	    echo "selftest: plain SDC check passed tcl_$$construct.sdc"; exit 1; \
	  fi; \
	done
	python3 flow/handoff_check.py break-netlist $(HANDOFF_VIEW).v $(HANDOFF_SELFTEST)/cut.v
	! python3 flow/handoff_scan.py --netlist $(HANDOFF_SELFTEST)/cut.v --chains $(HANDOFF_CHAINS) \
	  --out $(HANDOFF_SELFTEST)/cut_chains.txt
	@echo "hand-off selftest: PASS"

handoff-views: $(HANDOFF_VIEW).lef $(HANDOFF_LIBS)
	mkdir -p views/3.0
	cp $^ views/3.0/
