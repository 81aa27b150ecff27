# CLOCK ARRIVALS ON GLOBAL-ROUTE PARASITICS
# The trunk is built in the bands and channels, so the tree is not balanced again here. The arrivals are printed for
# the record.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(TOP_FLOW)/clock_report.tcl
clock_report grt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# SLEW, CAPACITANCE AND HOLD ON GLOBAL-ROUTE PARASITICS
# On the trunk pass, repair on placement parasitics left 1 slew miss before routing, and the routed top had 645 (up to
# 1.07 ns at SS), on nets that the global route sends round the full spine channels. Its routed tile branches also
# came 53 to 117 ps late at SS, which placement parasitics did not show, and hold into tiles 4 and 5 missed by 53.2 ps
# at FF. repair_design and a hold repair therefore run once more here, on the global route's own wires, inside an
# incremental global route that routes their buffers. Setup is not repaired here. A setup repair at this point on the
# trunk pass's database, read back from disk, stopped with RSZ-0074 (no tree from the global routes of an SRAM output);
# if a repair stops so here, the message is printed and the stage goes on with the buffers placed so far.
global_route -start_incremental
estimate_parasitics -global_routing
# With a margin of 10%, the routed strips pass still had 89 pins over the slew limit at SS, most of them the spine near
# stage's inputs and the gates before them, whose nets climb the full spine channels and came out longer once routed
# than their global routes. The margin is 30%.
if {[catch {repair_design -slew_margin 30 -cap_margin 10 -verbose} message]} {
    utl::warn FLW 970 "post_global_route.tcl: repair_design stopped: $message"
}
# The margin is the flow's HOLD_SLACK_MARGIN (ps), as after the tree.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose} message]} {
    utl::warn FLW 971 "post_global_route.tcl: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
clock_report grt_repaired
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# TILE ABSTRACT BACK
tile_grt_restore
