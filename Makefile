# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/prestatyn_ransac.toml
SO_BUILD   := build/signoff

.DEFAULT_GOAL := test

include flow/Makefile.inc
include flow/handoff.mk
include tools/xcheck.mk
include tools/scan.mk

.PHONY: test unit formal bench generated cases rom seeds ci ci-flow signoff block-signoff drop-scaled power-breakdown

# ================================================================
# Tests
# ================================================================

# The README's test command: unit benches and the proof, then the
# top-level bench through the sign-off command.
test: unit formal bench

unit:
	set -e; for script in tests/unit/fma/run.sh tests/unit/programs/run.sh tests/unit/scoring/run.sh \
	    tests/unit/datapath/run.sh tests/unit/apb/run.sh tests/unit/solver/run.sh tests/unit/gating/run.sh \
	    tests/unit/toplevel/run.sh; do \
	  echo "== $$script"; bash $$script; done

# The failure bit of a sent pose equals one taken from the controller's
# last_status. The proof must pass, the witness must find its trace, and
# both broken variants must fail. The list read address taken on every
# edge changes no output of the register block: that proof must pass and
# its four broken variants must each fail on their own assertion.
FORMAL_BUILD := build/formal

formal:
	set -e; rm -rf $(FORMAL_BUILD); mkdir -p $(FORMAL_BUILD); \
	patch -s -o - rtl/ransac_pose_out.sv tests/faults/fail_loading_status.patch > $(FORMAL_BUILD)/ransac_pose_out_fault.sv; \
	sby -f -d $(FORMAL_BUILD)/prove tests/formal/pose_fail_last_status.sby prove > $(FORMAL_BUILD)/prove.log; \
	grep -q "DONE (PASS" $(FORMAL_BUILD)/prove.log; \
	for task in reach early fault; do \
	  if sby -f -d $(FORMAL_BUILD)/$$task tests/formal/pose_fail_last_status.sby $$task > $(FORMAL_BUILD)/$$task.log; then \
	    echo "formal: task $$task passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "DONE (FAIL" $(FORMAL_BUILD)/$$task.log || { echo "formal: task $$task ended without a trace"; exit 1; }; \
	done; \
	echo "formal: prove PASS; reach, early and fault FAIL as they must"; \
	for variant in raddr_always raddr_late rdata_always count_kept; do \
	  patch -s -o - rtl/ransac_csr.sv tests/formal/csr_$$variant.patch > $(FORMAL_BUILD)/ransac_csr_$$variant.sv; \
	done; \
	sby -f -d $(FORMAL_BUILD)/csr_prove tests/formal/csr_list_address.sby prove > $(FORMAL_BUILD)/csr_prove.log; \
	grep -q "DONE (PASS" $(FORMAL_BUILD)/csr_prove.log; \
	for entry in port:register_port late:window rdata:outputs count:registers; do \
	  task=$${entry%%:*}; assertion=$${entry#*:}; \
	  if sby -f -d $(FORMAL_BUILD)/csr_$$task tests/formal/csr_list_address.sby $$task > $(FORMAL_BUILD)/csr_$$task.log; then \
	    echo "formal: csr task $$task passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "failed assertion csr_list_address.$$assertion " $(FORMAL_BUILD)/csr_$$task.log \
	    || { echo "formal: csr task $$task did not fail on $$assertion"; exit 1; }; \
	done; \
	echo "formal: csr prove PASS; port, late, rdata and count FAIL as they must"

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SO_BUILD)/bench

# ================================================================
# Generated files
# ================================================================

# Each generator rewrites its committed output; 'generated' fails when a
# committed file differs from what its generator gives now.
seeds:
	$(PYTHON) -m model.gen_seed_tables

rom:
	$(PYTHON) -m model.gen_solver_rom

cases:
	$(PYTHON) -m model.gen_cases

generated: seeds rom cases
	git diff --exit-code -- rtl/gen tests/cases

# ================================================================
# Continuous integration
# ================================================================

# Flow through global placement, the netlist proof, the early sign-off
# run and the floorplan and scan targets.
ci-flow: place equivalence early

# The unit benches, the proof, the top-level bench and the flow run side
# by side; one after another they took over half an hour.
ci: generated
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse test ci-flow

# ================================================================
# Sign-off
# ================================================================

# The layout through its ECO stage and the hand-off views, which the
# sign-off command compares with the committed ones, then the project's
# own checks of what it does not measure: reset states, scan chains,
# clock windows, the floorplan targets and global-route overflow.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final
	$(MAKE) --no-print-directory -j 4 handoff
	$(MAKE) --no-print-directory block-signoff

block-signoff:
	$(SIGNOFF) run $(CONFIG) --out $(SO_BUILD)/prestatyn_ransac $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory xcheck scan-check clock-check floorplan-check pin-check overflow-check

# Power breakdown of a signed-off layout on the sign-off power check's own
# workload, netlist and parasitics.
POWER_SIGNOFF_DIR ?= $(SO_BUILD)/prestatyn_ransac
POWER_REPORT      ?= build/power/breakdown.txt
POWER_WORK        ?= $(dir $(POWER_REPORT))work

power-breakdown:
	mkdir -p $(POWER_WORK)
	TMPDIR=/tmp POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_WORK=$(POWER_WORK) \
	  openroad -no_splash -no_init -threads 4 -exit checks/power_breakdown.tcl
	$(PYTHON) checks/power_breakdown.py --signoff $(POWER_SIGNOFF_DIR) --work $(POWER_WORK) \
	  --limits signoff/prestatyn_ransac.limits.toml --report $(POWER_REPORT) --json $(POWER_REPORT:.txt=.json)

# Static drop with the specification's SRAM powers scaled from 900 MHz to
# 1 GHz, an estimate beside the signed-off drop. The scaled configuration
# is written under build/ and is never the block's.
SCALED_CONFIG := build/scaled/prestatyn_ransac_scaled.toml

drop-scaled:
	$(PYTHON) checks/scaled_sram_power.py --config $(CONFIG) --scale 1.1111111111 --out $(SCALED_CONFIG)
	$(SIGNOFF) run $(SCALED_CONFIG) --only power,ir --out $(SO_BUILD)/scaled
