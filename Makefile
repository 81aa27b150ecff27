SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 6
SIGNOFF ?= signoff

-include flow/vue_tile.mk
-include flow/vue_top.mk
-include tests/xcheck/xcheck.mk

.PHONY: help lock bench-tile bench-top test ci-flow signoff model

# Needs Debian's rumur, outside CI
model:
	$(MAKE) -C model model

help:
	@echo "make test      CI: lock, design and bench checks at both levels, tile flow through global placement, early sign-off"
	@echo "make model     protocol and pipeline models (Murphi, outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's own checks"

lock:
	$(SIGNOFF) lock

bench-tile:
	$(SIGNOFF) run signoff/vue_tile.toml --only lock,design,bench -j $(THREADS) --out build/ci/tile-function

bench-top:
	$(SIGNOFF) run signoff/vue_top.toml --only lock,design,bench -j $(THREADS) --out build/ci/top-function

test: lock bench-tile bench-top ci-flow
