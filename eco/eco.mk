# ------------------------------------------------------------------
# eco.mk
# Metal-only change of release 2.1 on the routed 2.0 layout
# ------------------------------------------------------------------

# The 2.0 sources, bench and scripts are not edited. The change is a set
# of patches applied to a copy of the tree, and a layout script that
# connects spare cells of the routed 2.0 database. The change's layout
# lives in a flow folder of its own, laid out as the block's, so the
# hand-off and check targets serve it with FLOW_BUILD pointing there.

ECO_DIR      := build/eco
ECO_TREE     := $(ECO_DIR)/tree
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_FLOW     := $(CURDIR)/$(ECO_DIR)/flow
ECO_RESULTS  := $(ECO_FLOW)/results/asap7/prestatyn_ransac/base
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch eco/unit.patch)
ECO_COPIED   := rtl tb model tests design.json

.PHONY: eco-tree eco-synth eco-layout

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

# A make call pointed at the ECO's flow folder uses the block's rules.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/synth/prestatyn_ransac.v: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN)
endif

# ================================================================
# Layout
# ================================================================

# The 2.0 final database enters the change's folder as its routed stage;
# the fill stage's hook connects the spares, and the final stage reports,
# extracts and streams the GDS as for the block.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=base \
           NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) FLOW_BUILD=$(ECO_FLOW) \
           POST_DENSITY_FILL_TCL=$(CURDIR)/eco/eco.tcl

eco-layout: $(ECO_RESULTS)/6_final.gds

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_RESULTS)/6_final.gds: eco/eco.tcl $(FLOW_RESULTS)/6_final.gds flow/final.tcl
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs/asap7/prestatyn_ransac/base $(ECO_FLOW)/reports/asap7/prestatyn_ransac/base
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_FLOW)/6_final.png \
	  IMAGE_SUPPLIES=hide $(FLOW_VIEW) flow/image.tcl
endif

# Close view of the change: the spare cells it takes and the nets it
# routes again, the tie nets aside, highlighted.
ECO_SPARES_TAKEN = $(shell sed -n 's/^ *\(spare_g[0-9]*_[a-z0-9]*_[0-9]\)  *{.*/\1/p' eco/eco.tcl)

eco-picture: $(ECO_RESULTS)/6_final.gds
	nets=$$(awk '/^net +pins/ {table = 1; next} table && $$2 ~ /^[0-9]+$$/ {print $$1; next} {table = 0}' \
	  $(ECO_FLOW)/reports/asap7/prestatyn_ransac/base/eco_spares.rpt | grep -v '_tie$$' | tr '\n' ' '); \
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_FLOW)/6_final_change.png \
	  IMAGE_SUPPLIES=hide IMAGE_CELLS=1 IMAGE_AREA="30 25 150 95" IMAGE_HIGHLIGHT="$(ECO_SPARES_TAKEN)" \
	  IMAGE_NETS="$$nets" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 4 flow/image.tcl

# ================================================================
# Nets cut and masks changed
# ================================================================

# Routed shapes per layer, in the 2.0 layout, on every existing net that
# the change routes again; a net missing from the 2.0 layout must stop it.
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/prestatyn_ransac/base

eco-cut-nets: $(ECO_RESULTS)/6_final.gds
	python3 eco/cut_nets.py $(ECO_REPORTS)/eco_spares.rpt $(FLOW_RESULTS)/6_final.def --output $(ECO_DIR)/cut_nets.rpt
	set -e; sed 's/^_000290_ /_999999_ /' $(ECO_REPORTS)/eco_spares.rpt > $(ECO_DIR)/cut_nets_bad.rpt; \
	if python3 eco/cut_nets.py $(ECO_DIR)/cut_nets_bad.rpt $(FLOW_RESULTS)/6_final.def \
	     --output $(ECO_DIR)/cut_nets_bad.txt 2>/dev/null; then \
	  echo "eco-cut-nets: a net missing from the 2.0 layout was counted"; exit 1; fi

# Routed length of every net the change touched, from its final DEF; a
# net missing from the DEF must stop it.
eco-lengths: $(ECO_RESULTS)/6_final.gds
	python3 eco/net_lengths.py $(ECO_REPORTS)/eco_spares.rpt $(ECO_RESULTS)/6_final.def > $(ECO_DIR)/net_lengths.txt
	set -e; sed 's/^eco21_irq_d /eco21_no_net /' $(ECO_REPORTS)/eco_spares.rpt > $(ECO_DIR)/net_lengths_bad.rpt; \
	if python3 eco/net_lengths.py $(ECO_DIR)/net_lengths_bad.rpt $(ECO_RESULTS)/6_final.def > /dev/null 2>&1; then \
	  echo "eco-lengths: a net missing from the layout was measured"; exit 1; fi
	sort -k4 -n -r $(ECO_DIR)/net_lengths.txt | head -3

# Masks that differ between the 2.0 and 2.1 GDS; only M2 to M7 and
# their vias may.
eco-masks: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory gds-layers GDS_BEFORE=$(FLOW_RESULTS)/6_final.gds \
	  GDS_AFTER=$(ECO_RESULTS)/6_final.gds GDS_REPORT=$(CURDIR)/$(ECO_DIR)/masks.rpt

# ================================================================
# Hand-off views and checks of the change's layout
# ================================================================

# The block's targets, pointed at the change's flow and hand-off folders.
ECO_MAKE    = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF_DIR=$(CURDIR)/$(ECO_DIR)/handoff
ECO_CONFIG := signoff/prestatyn_ransac_eco.toml

.PHONY: eco-picture eco-cut-nets eco-lengths eco-masks eco-handoff eco-checks eco-bench eco-unit eco-mutants eco-signoff

# The 2.1 abstract against 2.0's, and a broken copy that must differ.
eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) -j 4 handoff
	python3 flow/handoff_check.py same-abstract build/handoff/prestatyn_ransac.lef \
	  $(ECO_DIR)/handoff/prestatyn_ransac.lef
	python3 flow/handoff_check.py break-lef $(ECO_DIR)/handoff/prestatyn_ransac.lef $(ECO_DIR)/handoff/work
	! python3 flow/handoff_check.py same-abstract build/handoff/prestatyn_ransac.lef \
	  $(ECO_DIR)/handoff/work/no_pin.lef
	cmp build/handoff/prestatyn_ransac.lef $(ECO_DIR)/handoff/prestatyn_ransac.lef \
	  && echo "eco-handoff: the 2.1 LEF abstract is byte for byte that of 2.0"

# Reset states of the patched RTL and of the change's netlist, scan shift
# with the chain lengths of 2.0, clock checks of the change's layout, its
# pins against the 2.0 pin plan, the cut nets and the changed masks. A netlist whose
# irq register lost its reset must fail the reset check.
eco-checks: $(ECO_RESULTS)/6_final.gds $(ECO_DESIGN)
	XCHECK_RTL=$(ECO_TREE) XCHECK_BUILD=$(ECO_DIR)/xcheck $(ECO_MAKE) xcheck
	XCHECK_NETLIST=$(ECO_RESULTS)/6_final.odb XCHECK_BUILD=$(ECO_DIR)/xcheck_netlist $(ECO_MAKE) xcheck
	perl -0pe 's/(\\u_csr\.irq\$$_SDFF_PP0_\s+\(\.CLK\([^)]*\),\s*\.QN\(([^)]*)\),\s*\.D\()[^)]*\)/$$1$$2)/' \
	  $(ECO_DIR)/xcheck_netlist/final.v > $(ECO_DIR)/xcheck_broken.v
	! cmp -s $(ECO_DIR)/xcheck_netlist/final.v $(ECO_DIR)/xcheck_broken.v
	! XCHECK_NETLIST=$(ECO_DIR)/xcheck_broken.v XCHECK_BUILD=$(ECO_DIR)/xcheck_broken $(ECO_MAKE) xcheck
	SCAN_BUILD=$(ECO_DIR)/scan $(ECO_MAKE) scan-check
	diff <(grep '^chain' build/scan/scan.log) <(grep '^chain' $(ECO_DIR)/scan/scan.log) \
	  && echo "eco-checks: the 12 chains shift with the lengths of release 2.0"
	$(ECO_MAKE) clock-check
	$(FLOORPLAN_CHECK) --def $(ECO_RESULTS)/6_final.def --pins-only
	$(MAKE) --no-print-directory eco-cut-nets eco-lengths eco-masks

# The patched bench alone, as continuous integration runs it: a patch
# that no longer applies fails here.
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SO_BUILD)/eco_bench

# The unit benches of the register block and the pose output, patched to
# connect and test the new ports, on the patched copy.
eco-unit: $(ECO_DESIGN)
	bash $(ECO_TREE)/tests/unit/apb/run.sh
	bash $(ECO_TREE)/tests/unit/datapath/run.sh pose_out

# Mutants drawn in the changed modules alone.
eco-mutants: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/prestatyn_ransac_eco_units.toml --only design,bench,mutants --out $(SO_BUILD)/eco_units_mutants

eco-signoff: eco-handoff
	$(SIGNOFF) run $(ECO_CONFIG) --out $(SO_BUILD)/prestatyn_ransac_eco $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-checks
