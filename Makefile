SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 6
SIGNOFF ?= signoff
# Jobs of each whole sign-off run. A release run alone on the machine may give it more.
SIGNOFF_JOBS ?= 6

-include flow/vue_tile.mk
-include flow/vue_top.mk
-include flow/handoff.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
-include checks/checks.mk
-include checks/ir_report.mk
-include tests/netlist_figures.mk

# STOCK FLOW DATES
# The stock flow judges the RTL, the SDC and the pin scripts by their dates, and some of the project's own rules do too,
# so a fresh checkout with a kept build/ would run both levels again from synthesis. First each file whose content
# matches the record gets the date it had when the record was written, and a new or changed file is recorded as it is.
FLOW_DATE_FILES = $(wildcard rtl/*/*.sv constraints/*/*.sdc flow/lib/*.tcl flow/vue_tile/* flow/vue_top/*)

.PHONY: flow-dates
flow-dates:
	flow/lib/keep_dates.sh build/flow_dates.tsv $(FLOW_DATE_FILES)

.PHONY: help lock bench-tile bench-top test ci-function ci-flow ci-tile ci-top ci-tile-early ci-top-synth ci-top-early
.PHONY: tile-placed-checks top-placed-checks signoff model

# Needs Debian's rumur, outside CI
model:
	$(MAKE) -C model model

help:
	@echo "make test      CI: lock, function checks at both levels, tile flow through placement, early sign-off at both levels"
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

# CI
# Two jobs share THREADS. The function checks of both levels, mostly mutant runs, take two thirds, and the other job
# places the tile and runs the short checks. Only the tile, the main partition, is placed. The top's early run reads
# its synthesized netlist, because the top's floorplan, placement and placed checks took over a third of CI.
CI_FUNCTION_THREADS = $(shell echo $$(( $(THREADS) > 2 ? $(THREADS) * 2 / 3 : 1 )))
CI_FLOW_THREADS = $(shell echo $$(( $(THREADS) > 2 ? $(THREADS) - $(THREADS) * 2 / 3 : 1 )))

ci-function:
	$(MAKE) --no-print-directory -j 1 bench-top bench-tile THREADS=$(CI_FUNCTION_THREADS)

ci-flow:
	$(MAKE) --no-print-directory -j 1 ci-tile xcheck ci-top THREADS=$(CI_FLOW_THREADS)

# The tile flow sets NUM_CORES=6 itself, and a later setting on the command line wins.
ci-tile: TILE_MAKE += NUM_CORES=$(THREADS)
ci-tile: tile-place tile-placed-checks tile-check ci-tile-early

# tile-early takes every core of the machine, so CI runs its own with the job's share.
ci-tile-early: tile-place
	$(SIGNOFF) run signoff/vue_tile.toml -j $(THREADS) --early $(TILE_PLACED) --out build/ci/tile-early

ci-top-synth: TOP_THREADS = $(THREADS)
ci-top-synth: $(TOP_TILE_LEF) $(TOP_WORK)/synth.stamp
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

ci-top-early: ci-top-synth
	$(SIGNOFF) run signoff/vue_top.toml -j $(THREADS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top-early \
	  $(TOP_SIGNOFF_VARS)

ci-top: ci-top-early

# WHOLE SIGN-OFF
# Every step runs even when an earlier one fails, and the target fails at the end if any did. The tile's flow and views
# come first, since the top reads them. Then the tile's sign-off, scan check and hand-off views (one lane,
# SIGNOFF_SIDE_JOBS) run beside the top's flow through its hold ECO (the other lane, RELEASE_THREADS). Last come three
# lanes on the final top: its sign-off and the checks that read the sign-off's reports; the scan shift, which takes
# over an hour in one thread; and the netlist figures, the cross checks and the top's hand-off views, with both levels'
# abstracts compared to their GDS and their views read back into OpenSTA. The top's placed-design and floorplan checks
# run here, since CI places only the tile. Thread counts are pinned, since the router's result depends on them: 12 for
# the flows and the top's sign-off on this 15-core machine, 3 for the lane beside the top's flow.
RELEASE_THREADS ?= 12
SIGNOFF_SIDE_JOBS ?= 3
SIGNOFF_FIRST = "tile-views TILE_THREADS=$(RELEASE_THREADS)"
SIGNOFF_SIDE = "tile-signoff TILE_THREADS=$(RELEASE_THREADS) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS)" \
  "scan-tile NETLIST=$(TILE_RESULTS)/6_final.odb" tile-handoff
SIGNOFF_TOP = "top-placed-checks TOP_THREADS=$(RELEASE_THREADS)" top-check top-check-fault "top-eco TOP_THREADS=$(RELEASE_THREADS)" \
  top-gds-check
SIGNOFF_LAST = "top-signoff TOP_THREADS=$(RELEASE_THREADS) SIGNOFF_JOBS=$(RELEASE_THREADS)" top-clock-check \
  check-cells check-flat ir-report
SIGNOFF_SCAN = "scan-top NETLIST=$(TOP_ECO_RESULTS)/6_final.odb TILE_NETLIST=$(TILE_RESULTS)/6_final.v"
SIGNOFF_VIEWS = netlist-figures xcheck xcheck-final top-handoff handoff-lef-gds handoff-readback
SIGNOFF_LOG = build/signoff_steps.log

# The four-state reset check on the final netlists of both levels, the top's with the routed tile's netlist. make xcheck
# runs it on the RTL alone.
.PHONY: xcheck-final
xcheck-final:
	$(MAKE) --no-print-directory xcheck-tile NETLIST=$(TILE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory xcheck-top NETLIST=$(TOP_ECO_RESULTS)/6_final.v TILE_NETLIST=$(TILE_RESULTS)/6_final.v

# The sign-off runs of both levels write their figures to runs/signoff.csv, since this run's figures are the ones to
# record. The command refuses --record with --release (a release compares its figures with the record), so a release
# check with --release is a run of its own on the database that this run built.
signoff: export SIGNOFF_FLAGS = --record

# Runs each step given, logs its end and result to SIGNOFF_LOG, and fails at the end if any step did.
SIGNOFF_LANE = failed=0; for step in $(1); do \
    echo "$$(date -u +%FT%TZ) start $$step" >> $(SIGNOFF_LOG); \
    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=1; fi; \
    echo "$$(date -u +%FT%TZ) $$result $$step" >> $(SIGNOFF_LOG); \
  done; exit $$failed

signoff:
	@mkdir -p build; echo "$$(date -u +%FT%TZ) make signoff at $$(git rev-parse --short HEAD)" >> $(SIGNOFF_LOG); \
	status=0; \
	( $(call SIGNOFF_LANE,$(SIGNOFF_FIRST)) ) || status=1; \
	( $(call SIGNOFF_LANE,$(SIGNOFF_SIDE)) ) & side=$$!; \
	( $(call SIGNOFF_LANE,$(SIGNOFF_TOP)) ) || status=1; \
	wait $$side || status=1; \
	( $(call SIGNOFF_LANE,$(SIGNOFF_SCAN)) ) & scan=$$!; \
	( $(call SIGNOFF_LANE,$(SIGNOFF_VIEWS)) ) & views=$$!; \
	( $(call SIGNOFF_LANE,$(SIGNOFF_LAST)) ) || status=1; \
	wait $$scan || status=1; \
	wait $$views || status=1; \
	echo "$$(date -u +%FT%TZ) make signoff ended, status $$status" >> $(SIGNOFF_LOG); \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed; see $(SIGNOFF_LOG)"; exit 1; fi; \
	echo "make signoff: every step passed"

# RELEASE BARS
# Both levels' sign-off with --release on the databases that make signoff built, each into a folder of its own: nothing
# may be open, and the figures must lie within the record that make signoff wrote.
.PHONY: release-check
release-check:
	$(SIGNOFF) run signoff/vue_tile.toml --release -j $(SIGNOFF_JOBS) --out build/vue_tile/release
	$(SIGNOFF) run signoff/vue_top.toml --release -j $(SIGNOFF_JOBS) --out build/vue_top/release $(TOP_SIGNOFF_VARS)

test: lock
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-function ci-flow
	@echo "make test: every step passed"
