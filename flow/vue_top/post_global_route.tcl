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
# pre_global_route.tcl gave the tiles an abstract without the M6 obstruction for global routing only. Each tile takes
# its own abstract again, and the copy's library is removed, before the database is written.
foreach inst $::tile_grt_insts {
    if {![$inst swapMaster $::tile_own_master]} { error "cannot swap [$inst getName] back to vue_tile" }
}
odb::dbLib_destroy [$::tile_grt_master getLib]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vue_tile_grt"} { error "[$inst getName] kept the routing abstract" }
}
if {[[ord::get_db] findMaster vue_tile_grt] ne "NULL"} { error "the routing abstract is still in the database" }
utl::info FLW 928 "The 8 tiles have their own abstract again."
