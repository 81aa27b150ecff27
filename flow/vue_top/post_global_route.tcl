# CLOCK ARRIVALS ON GLOBAL-ROUTE PARASITICS
# The trunk is built in the bands and channels, so the tree is not balanced again here and hold repair after the tree
# stands. The arrivals are printed for the record.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(TOP_FLOW)/clock_report.tcl
clock_report grt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# TILE ABSTRACT BACK
tile_grt_restore
