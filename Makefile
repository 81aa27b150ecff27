SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 6
SIGNOFF ?= signoff

-include flow/vue_tile.mk
-include flow/vue_top.mk
-include flow/handoff.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
-include checks/checks.mk

.PHONY: help lock bench-tile bench-top test ci-flow ci-tile ci-top tile-placed-checks top-placed-checks signoff model

# Needs Debian's rumur, outside CI
model:
	$(MAKE) -C model model

help:
	@echo "make test      CI: lock, design and bench checks at both levels, tile flow through global placement, early sign-off"
	@echo "make model     protocol and pipeline models (Murphi, outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make tile-handoff, make top-handoff   views of a routed level for integration, in build/handoff"

lock:
	$(SIGNOFF) lock

# FUNCTION
# Coverage runs from the RTL freeze on.
bench-tile:
	$(SIGNOFF) run signoff/vue_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/ci/tile-function

bench-top:
	$(SIGNOFF) run signoff/vue_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/ci/top-function

# FLOW THROUGH PLACEMENT
# Each target fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply.
tile-placed-checks: tile-place
	ODB=$(TILE_PLACED) openroad -no_init -threads 1 -exit flow/lib/placed_checks.tcl

top-placed-checks: top-place
	ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -threads 1 -exit flow/lib/placed_checks.tcl

ci-tile: tile-place tile-placed-checks tile-check tile-early

ci-top: ci-tile top-place top-placed-checks top-check top-early

ci-flow: ci-tile ci-top

# WHOLE SIGN-OFF
# Every step runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_STEPS = tile-signoff tile-views "scan-tile NETLIST=$(TILE_RESULTS)/6_final.odb" top-signoff \
  check-cells check-flat check-ir-map xcheck

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

test: lock bench-tile bench-top xcheck ci-flow
	@echo "make test: every step passed"
