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

.PHONY: test unit bench generated cases rom seeds ci ci-flow signoff

# ================================================================
# Tests
# ================================================================

# The README's test command: unit benches, then the top-level bench
# through the sign-off command.
test: unit bench

unit:
	set -e; for script in tests/unit/fma/run.sh tests/unit/programs/run.sh tests/unit/scoring/run.sh \
	    tests/unit/datapath/run.sh tests/unit/apb/run.sh tests/unit/solver/run.sh; do \
	  echo "== $$script"; bash $$script; done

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

ci: generated test ci-flow

# ================================================================
# Sign-off
# ================================================================

# The layout through its ECO stage and the hand-off views, which the
# sign-off command compares with the committed ones, then the project's own
# checks of what it does not measure: reset states, scan chains, clock
# windows and the floorplan targets.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final
	$(MAKE) --no-print-directory -j 4 handoff
	$(SIGNOFF) run $(CONFIG) --out $(SO_BUILD)/prestatyn_ransac $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory xcheck scan-check clock-check floorplan-check pin-check
