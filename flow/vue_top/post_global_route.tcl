# CLOCK LEAVES AND HOLD ON GLOBAL-ROUTE PARASITICS
# On the first routed top the clock reached the middle and east registers 70 to 100 ps sooner than placement
# parasitics said (the long branches run on M6 and M7, not the M5 of the estimate) and the south-west ones no sooner,
# which left 157 port registers over the port-skew limit and hold misses to -93 ps after a hold repair on placement
# parasitics. The leaves are balanced again on global-route parasitics, and the tile clock pins and the SRAM clock pins
# follow the new mean. The chains are added inside global_route -start_incremental, so that the router knows their
# new nets (added before it, detailed_placement crashed in addDirtyNet), and each round ends with -end_incremental.
# Hold is not repaired here: repair_timing stopped with EST-0104 (inconsistent parasitics state) both inside the
# incremental route and after it, so the tree stage's hold repair, made on a tree balanced to 19 ps, stands.
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_balance.tcl
set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set grt_refresh {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
lassign [::leaf_balance::balance $block core_clk slow $stage_master 5.0 $grt_refresh 2] \
    mean_before mean_after spread_before spread_after added
utl::info FLW 932 [format "Leaf balance on global-route parasitics: mean %.1f to %.1f ps, leaf spread %.1f to %.1f ps, %d buffers." \
    $mean_before $mean_after $spread_before $spread_after $added]

# Tile clock pins: the register mean less the tile's insertion delay. SRAM clock pins: 100 ps before the mean, as
# after the tree. Each gets a chain ahead of its own buffer.
set tile_pins {}
foreach inst $::tile_grt_insts {
    lappend tile_pins [list "[$inst getName]/core_clk" "clkbuf_tile_[regsub -all {\D} [$inst getName] {}]"]
}
set tile_target [expr {$mean_after - [::leaf_balance::tile_insertion $::env(TILE_SLOW_LIB)]}]
set added [::leaf_balance::raise $block core_clk slow $tile_pins $tile_target $stage_master $grt_refresh]
utl::info FLW 933 [format "Tile clock pins aim at %.1f ps: %d buffers added." $tile_target $added]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set driver [[[$inst findITerm rclk] getNet] getFirstOutput]
    lappend sram_pins [list "[$inst getName]/rclk" [[$driver getInst] getName]]
}
set sram_target [expr {$mean_after - 100.0}]
set added [::leaf_balance::raise $block core_clk slow $sram_pins $sram_target $stage_master $grt_refresh]
utl::info FLW 935 [format "SRAM clock pins aim at %.1f ps: %d buffers added." $sram_target $added]
foreach item [concat $tile_pins $sram_pins] {
    puts [format "post_global_route.tcl: %s %.1f ps" [lindex $item 0] [::leaf_balance::arrival [lindex $item 0] core_clk slow]]
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide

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
