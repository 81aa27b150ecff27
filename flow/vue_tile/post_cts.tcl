# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival, which exists only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
