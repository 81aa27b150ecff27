.PHONY: xcheck xcheck-tile-rtl xcheck-top-rtl xcheck-tile xcheck-top

XCHECK := tests/xcheck/run.sh

xcheck: xcheck-tile-rtl xcheck-top-rtl

xcheck-tile-rtl:
	$(XCHECK) tile

xcheck-top-rtl:
	$(XCHECK) top

# NETLIST is a tile or top netlist, and TILE_NETLIST the tile netlist that a top netlist instantiates.
xcheck-tile:
	@test -n "$(NETLIST)" || { echo "XCHECK FAIL vue_tile (netlist): NETLIST is not set"; exit 1; }
	$(XCHECK) tile $(NETLIST)

xcheck-top:
	@test -n "$(NETLIST)" -a -n "$(TILE_NETLIST)" || { echo "XCHECK FAIL vue_top (netlist): NETLIST and TILE_NETLIST must be set"; exit 1; }
	$(XCHECK) top $(NETLIST) $(TILE_NETLIST)
