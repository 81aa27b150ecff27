# HOLD ECO ON THE ROUTED TOP
# Hold is repaired on extracted parasitics of the routed top. Every cell that stands is locked, so that legalization
# moves only the new buffers, and the stage stops if any old cell moved. The nets then take a new global route
# (incremental), and every signal net is routed again from its guides.
#
# Routing only the nets of the new buffers failed four times on the balanced top. With 830 hold buffers, 1,656 nets
# without wires and no old cell moved, the detailed route reached 631,812 violations at 30% of its first pass, with
# the platform's layer range set and with the tiles' routing abstract as well. A detailed route with no edit kept its
# wires (36 violations at 40%), and so did one with the fillers taken out (6 at 20%). The cause was not found, so the
# old wires are not kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# One set of extraction rules serves both corners, and the parasitics are read for each corner by name.
proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc slack_line {tag} {
    puts [format "eco.tcl: %s setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $tag \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# The incremental global route sees the tiles as the flow's global route did.
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/tile_grt_abstract.tcl
tile_grt_use

extract_and_read eco_before
slack_line before

# HOLD REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
detailed_placement
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getId]]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before [$inst getId]] location master
    if {$location ne [$inst getLocation]} { lappend moved [$inst getName] }
    if {$master ne [[$inst getMaster] getName]} { lappend resized $inst }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
if {[llength $moved]} {
    utl::error FLW 960 "eco.tcl: legalization moved [llength $moved] cells that stood before the ECO, [lrange $moved 0 4]"
}

# Nets on new or resized cells take a new global route.
set touched {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 961 "ECO: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
tile_grt_restore

set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::info FLW 962 "ECO: wires of $cleared more nets cleared, every signal net is routed from its guides."

# ROUTING AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(ECO_DRT_ITERATIONS)]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco.tcl: the design has unrouted nets" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_read eco_after
slack_line after
orfs_write_db $::env(ECO_OUT).odb
orfs_write_sdc $::env(ECO_OUT).sdc
