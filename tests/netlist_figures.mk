NETLIST_TILE_SIGNOFF ?= $(TILE_SIGNOFF_OUT)
NETLIST_TOP ?= $(TOP_FLOW_RESULTS)/6_final.odb
NETLIST_TILE ?= $(TILE_FLOW_RESULTS)/6_final.v
NETLIST_OUT ?= build/netlist_figures
NETLIST_JOBS ?= 1

.PHONY: netlist-figures netlist-figures-tile netlist-figures-top netlist-run-tile

netlist-figures: netlist-figures-tile netlist-figures-top

# TILE
# The sign-off run already simulates the bench on the routed tile's netlist, from three random starts and from all
# ones, and its latency and workload runs print the figures over the bench's own window.
netlist-figures-tile:
	python3 tests/netlist/figures.py --level vue_tile --limits signoff/vue_tile.limits.toml \
	    --signoff $(NETLIST_TILE_SIGNOFF) --tests latency,workload

# The same figures from the project's own gate-level run, which shows that its cell models agree with the sign-off's.
netlist-run-tile:
	NETLIST_JOBS=$(NETLIST_JOBS) tests/netlist/run.sh $(NETLIST_OUT)/vue_tile tile $(NETLIST_TILE)

# TOP
# The sign-off command simulates the top with the tile's RTL, so the final netlists of both levels are run here.
netlist-figures-top:
	NETLIST_JOBS=$(NETLIST_JOBS) tests/netlist/run.sh $(NETLIST_OUT)/vue_top top $(NETLIST_TOP) $(NETLIST_TILE)
