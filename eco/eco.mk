# ------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.2 on the routed 1.1 layout
# ------------------------------------------------------------------

# The frozen design's RTL, bench, model and scripts are not edited. The
# change is three patches applied to a copy of the tree, and a script
# that writes the resynthesized registers' fan-in cones into the 1.1
# routed database. The ECO's layout lives in a flow folder of its own,
# laid out as the block's, so the hand-off and check targets serve it
# with FLOW_BUILD pointing there.

ECO_DIR      := build/eco
ECO_TREE     := $(ECO_DIR)/tree
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_FLOW     := $(CURDIR)/$(ECO_DIR)/flow
ECO_RESULTS  := $(ECO_FLOW)/results/asap7/prestatyn_ransac/base
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_COPIED   := rtl tb model tests design.json

.PHONY: eco-tree eco-synth eco-cone eco-layout

# ================================================================
# Patched copy
# ================================================================

# Copied and patched afresh whenever a patch or a copied file changes;
# a patch that no longer applies stops here.
eco-tree: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) eco/tree_design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_TREE)
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "== $$patch"; patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_TREE) < $$patch; \
	done
	python3 eco/tree_design.py $(ECO_TREE) $@

# ================================================================
# Synthesis of the patched RTL
# ================================================================

# The block's synthesis target and script, on the patched copy.
eco-synth: $(ECO_FLOW)/synth/prestatyn_ransac.v

# ================================================================
# Cone
# ================================================================

ECO_CONE := $(ECO_DIR)/cone.txt

eco-cone: $(ECO_CONE)

$(ECO_CONE): $(ECO_FLOW)/synth/prestatyn_ransac.v $(FLOW_NETLIST) eco/cone.py
	python3 eco/cone.py $(FLOW_NETLIST) $(ECO_FLOW)/synth/prestatyn_ransac.v $@.tmp \
	  --platform $(PLATFORM_DIR) --report $(ECO_DIR)/cone.rpt --proofs $(ECO_DIR)/proofs
	mv $@.tmp $@

# A make call pointed at the ECO's flow folder uses the block's rules.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/synth/prestatyn_ransac.v: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN)
endif

# ================================================================
# Layout
# ================================================================

# The 1.1 final database enters the ECO folder as its routed stage; the
# fill stage's hook makes the change, and the final stage reports,
# extracts and streams the GDS as for the block.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=base \
           NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) FLOW_BUILD=$(ECO_FLOW) \
           POST_DENSITY_FILL_TCL=$(CURDIR)/eco/eco.tcl

eco-layout: $(ECO_RESULTS)/6_final.gds

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_RESULTS)/6_final.gds: $(ECO_CONE) eco/eco.tcl $(FLOW_RESULTS)/6_final.gds flow/final.tcl
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs/asap7/prestatyn_ransac/base $(ECO_FLOW)/reports/asap7/prestatyn_ransac/base
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_CONE=$(CURDIR)/$(ECO_CONE) $(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_FLOW)/6_final.png \
	  IMAGE_SUPPLIES=hide $(FLOW_VIEW) flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_FLOW)/6_final_change.png \
	  IMAGE_SUPPLIES=hide IMAGE_CELLS=1 IMAGE_AREA="115 15 225 65" \
	  IMAGE_HIGHLIGHT="eco12_[0-9]* u_csr.irq_fail* u_pose_out.sent_failed*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 4 flow/image.tcl
endif

# ================================================================
# Hand-off views and checks of the ECO layout
# ================================================================

# The block's targets, pointed at the ECO's flow and hand-off folders.
ECO_MAKE    = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF_DIR=$(CURDIR)/$(ECO_DIR)/handoff
ECO_CONFIG := signoff/prestatyn_ransac_eco.toml

.PHONY: eco-handoff eco-checks eco-bench eco-signoff

eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) -j 4 handoff
	python3 flow/handoff_check.py same-abstract build/handoff/prestatyn_ransac.lef \
	  $(ECO_DIR)/handoff/prestatyn_ransac.lef
	python3 flow/handoff_check.py break-lef $(ECO_DIR)/handoff/prestatyn_ransac.lef $(ECO_DIR)/handoff/work
	! python3 flow/handoff_check.py same-abstract build/handoff/prestatyn_ransac.lef \
	  $(ECO_DIR)/handoff/work/no_pin.lef

# Reset states of the patched RTL, scan shift and clock checks of the ECO
# layout, and its floorplan and pins against the 1.1 pin plan.
eco-checks: $(ECO_RESULTS)/6_final.gds $(ECO_DESIGN)
	XCHECK_RTL=$(ECO_TREE) XCHECK_BUILD=$(ECO_DIR)/xcheck $(ECO_MAKE) xcheck
	SCAN_BUILD=$(ECO_DIR)/scan $(ECO_MAKE) scan-check
	$(ECO_MAKE) clock-check
	$(FLOORPLAN_CHECK) --def $(ECO_RESULTS)/6_final.def
	$(FLOORPLAN_CHECK) --def $(ECO_RESULTS)/6_final.def --pins-only

# The patched bench alone, as continuous integration runs it: a patch
# that no longer applies fails here.
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SO_BUILD)/eco_bench

eco-signoff: eco-handoff
	$(SIGNOFF) run $(ECO_CONFIG) --out $(SO_BUILD)/prestatyn_ransac_eco $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-checks
