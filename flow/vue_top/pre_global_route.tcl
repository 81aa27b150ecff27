# SLEW AFTER TIMING REPAIR
# Setup repair after the tree clones buffers onto nets that repair_design had already fixed, and left one net of the
# scan_en tree at 400 ps of slew. repair_design runs once more on placement parasitics before routing.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
check_placement -verbose
global_connect

# M7 OVER THE TILES
source $::env(TOP_FLOW)/tile_grt_abstract.tcl
tile_grt_use
