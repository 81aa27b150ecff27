.PHONY: scan-tile scan-top

SCAN := tests/scan/run.sh

# NETLIST is a netlist or a database of the level, and TILE_NETLIST the tile that a top netlist instantiates.
scan-tile:
	@test -n "$(NETLIST)" || { echo "SCAN FAIL vue_tile: NETLIST is not set"; exit 1; }
	$(SCAN) tile $(NETLIST)

scan-top:
	@test -n "$(NETLIST)" -a -n "$(TILE_NETLIST)" || { echo "SCAN FAIL vue_top: NETLIST and TILE_NETLIST must be set"; exit 1; }
	$(SCAN) top $(NETLIST) $(TILE_NETLIST)
