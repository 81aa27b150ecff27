# CLOCK BALANCE AND HOLD ECO ON THE ROUTED TOP
# Far clock loads get buffers of their own, the clock's pad stages are balanced and hold is repaired on the routed top's
# extracted parasitics. Every cell that stands with its size is locked, so that legalization moves only new and resized
# cells, and the stage stops if any other cell moved. The nets of new and resized cells lose their wires and take a new
# global route (incremental), and the detailed route keeps every other wire.
#
# The parasitics are the flow's own SPEF of the same database, read here, and the database is not extracted before the
# detailed route. Routing only the new buffers' nets diverged in every trial while this stage extracted first: 298,383
# to 341,250 violations at 20% of the first pass, with 830, 553 and 101 new buffers alike, while a route with no edit
# kept its wires. The same edit of 101 buffers without the extraction had 36 violations at 20%.
#
# The stage runs in one of four modes (ECO_MODE). In split mode, the first, it gives far clock loads buffers of their
# own (clock_split.tcl) and routes them, so that the balance after it reads their wires extracted: on the release run,
# where the split ran in hold mode just before the balance, the balance timed the new buffers' nets without wire, and
# the taps with such buffers came 0.2 to 8.9 ps later once routed than it had planned, the others within 1.1 ps (run
# record "Release run: make signoff from a clean checkout", section "Why the trunk check fails on this top"). In hold
# mode, run on the split mode's result and its extracted parasitics, it balances the clock and repairs hold. In slew
# mode, run on the hold mode's result and its extracted parasitics, it trims the taps' pad stage sizes against what the
# hold mode's route did to them (clock_rebalance.tcl) and splits each net that is left over the slew limit, or over the
# clock slew limit at a clock pin, at the middle of its routed path (slew_split.tcl). In fast mode, the
# last, run on the slew mode's result in a session with the fast corner alone (CORNERS=fast), it repairs hold again:
# the SDC counts the port delays from the register nearest the mean clock arrival at every corner loaded, and with SS
# and FF both loaded that register came 13.7 ps later at FF than the one that a session of FF alone picks, as the
# sign-off does. On the third hold ECO of the next pass, a session with both corners read +14.5 ps on vtx_in_data[166]
# into u_vertex_port.request_data[166] at FF, a session of FF alone +0.8 ps and the sign-off -0.07 ps. ECO_IN names the
# database under the results folder, ECO_SPEF its parasitics and ECO_ROUTER_REPORT the last router report on it.
set mode $::env(ECO_MODE)
if {$mode ni {split hold fast slew}} { error "eco.tcl: ECO_MODE is $mode, not split, hold, fast or slew" }
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The flow's final report extracted ECO_IN and wrote its SPEF; it is read for each corner by name. After the detailed
# route the new database is extracted and read the same way.
# sta::scenes names the corners loaded.
proc read_parasitics {spef} {
    foreach corner [sta::scenes] { read_spef -corner $corner $spef }
}
set corners [sta::scenes]
if {($mode eq "fast") != ($corners eq "fast")} {
    error "eco.tcl: mode $mode with corners $corners; fast mode wants the fast corner alone, the others slow and fast"
}

proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    read_parasitics $spef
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

# THE ROUTER'S LAST VIOLATIONS
# The flow's 0.6 um M7 strip inside each tile's west and east edges did not keep the detailed router out: on the strips
# pass it took the M7 tracks just past the strip, up to 0.94 um inside a tile, and left 72 violations, each a via stack
# with an M6 jog inside a tile's side, where the global route had sent the net down the crowded column beside the tile.
# Here M7 is blocked over 2 um inside each side as well, and every net named in the flow's last router report loses its
# wires and is routed again with the repair's nets.
tile_edge_m7_blockages 2.0
set violating {}
set report $::env(ECO_ROUTER_REPORT)
if {![file exists $report]} { error "eco.tcl: no router report $report" }
set stream [open $report]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name in {VDD VSS}} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco.tcl: net $name of the router report is not in the database" }
        dict set violating $name $net
    }
}
close $stream
utl::info FLW 962 "ECO: [dict size $violating] nets named in the flow's router report are routed again."

read_parasitics $::env(ECO_SPEF)
slack_line before
report_check_types -max_slew -max_capacitance -violators -digits 1

# HOLD REPAIR
# Slew is not repaired here. With the SPEF read, the nets that repair_design makes have no parasitics, and it sized its
# buffers by wire load (EST-0027): on the regions pass it took the pins over the slew limit from 49 to 64 and added 14
# capacitance misses. Slew stays with the repairs before and at global route.
# The repair adds buffers and may resize a cell. Then every cell that stood before and kept its size is locked, so
# that legalization moves only new and resized cells, and the stage stops if any other cell moved.
remove_fillers
# Cells are known by name: the balance destroys pad stages, and a new cell can take a destroyed one's id.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental

# CLOCK BALANCE
# Long leaves are split (clock_split.tcl), and the pad stages of the taps and the tile pairs are set again on the
# extracted parasitics (clock_rebalance.tcl), ahead of the hold repair, which then sees the clock that will be routed.
if {$mode eq "split"} {
    source $::env(TOP_FLOW)/clock_report.tcl
    source $::env(TOP_FLOW)/clock_split.tcl
    # Registers more than 40 um from their leaf buffer get a buffer of their own: on the next pass, leaves whose
    # registers stood 55 to 85 um from the buffer broke the clock slew limit, and those within about 30 um passed.
    clock_report split_before
    set split [split_far_clock_loads 40]
    set rebalanced {}
} elseif {$mode eq "hold"} {
    source $::env(TOP_FLOW)/clock_report.tcl
    source $::env(TOP_FLOW)/clock_rebalance.tcl
    source $::env(TOP_FLOW)/clock_split.tcl
    # The split mode has given far clock loads their buffers; a leaf that it left with a register more than 40 um
    # from its buffer is split here as before, and the count is in the log.
    set split [split_far_clock_loads 40]
    clock_report eco_before
    set rebalanced [rebalance_clock]
    clock_report eco_after
    # Nets over the slew limit, or over the clock slew limit at a clock pin, on the flow's extraction are split here
    # too, ahead of the hold repair, so that slew mode finds only what this stage's route leaves.
    source $::env(TOP_FLOW)/slew_split.tcl
    set split [dict merge $split [split_slew_nets]]
    # The repair times the nets that it makes by wire load (EST-0027). On the run at commit 23c305b it put two
    # HB4xp67 hold buffers on the cone that edge_data[383]'s range compare shares with u_edge_in.head_lane_valid[7],
    # whose 169.8 ps of setup slack at SS it took to be enough; routed, they added 219 ps and left -62.4 ps. So every
    # pin that it buffers keeps ECO_SETUP_MARGIN of setup slack on its estimate.
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} elseif {$mode eq "fast"} {
    # Hold only, at FF, where the SDC picks the port delays' reference register as the sign-off does. Setup at SS is
    # not seen in this session; the slew mode after it reports it.
    source $::env(TOP_FLOW)/slew_split.tcl
    set split {}
    set rebalanced {}
    repair_timing -hold -hold_margin $::env(ECO_FAST_HOLD_MARGIN) -setup_margin 0 -verbose
} else {
    source $::env(TOP_FLOW)/clock_report.tcl
    source $::env(TOP_FLOW)/clock_rebalance.tcl
    clock_report trim_before
    rebalance_trim_taps
    clock_report trim_after
    source $::env(TOP_FLOW)/slew_split.tcl
    set split [split_slew_nets]
    set rebalanced {}
}
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before [$inst getName]] location master status
    if {$master ne [[$inst getMaster] getName] && [$inst getName] ni $::slew_vt_swapped} {
        lappend resized $inst
    } elseif {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    lassign [dict get $before [$inst getName]] location master status
    if {($master eq [[$inst getMaster] getName] || [$inst getName] in $::slew_vt_swapped) && \
        $location ne [$inst getLocation]} { lappend moved [$inst getName] }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus $status }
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
set touched [dict merge $touched $violating $rebalanced $split]

# A new cell can take the access points of a neighbour's pins, and on the strips pass the detailed route stopped in its
# third iteration with DRT-1231 on a pin of a cell that abuts the ECO's buffers. The signal nets of every cell within
# 0.5 um of a new or resized cell are routed again too, clock nets excepted.
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [concat $added $resized] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
        [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {![dict exists $touched [$net getName]]} { dict set touched [$net getName] $net; incr neighbours }
        }
        break
    }
}
utl::info FLW 963 "ECO: $neighbours more nets on cells beside the new and resized ones are routed again."
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 961 "ECO: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets to route again."
if {![dict size $touched]} {
    # Nothing changed: the database is written again as it was, with its fill, and the last router report stands for
    # this mode's.
    tile_grt_restore
    file copy -force $report $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(ECO_OUT).odb
    orfs_write_sdc $::env(ECO_OUT).sdc
    extract_and_read eco_$mode
    slack_line after
    exit
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt
tile_grt_restore

# ROUTING AND FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(ECO_DRT_ITERATIONS)]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
# If the route still stops on a pin without access point (DRT-1231), that pin's net loses its wires too and the route
# runs again, at most twice more.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> pin_inst pin_term]} {
        error "eco.tcl: detailed_route stopped: $message"
    }
    set inst [$block findInst $pin_inst]
    if {$inst eq "NULL"} { error "eco.tcl: no instance $pin_inst for DRT-1231" }
    set net [[$inst findITerm $pin_term] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    utl::warn FLW 964 "ECO: DRT-1231 on $pin_inst/$pin_term; net [$net getName] loses its wires and the route runs again."
}
if {![design_is_routed]} { error "eco.tcl: the design has unrouted nets" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction. The slew mode's route on the hold mode's database, written after its
# extraction, read 628,371 violations at 30% of its first iteration and was stopped, as routes after an extraction in
# the same session diverged (above); that the extraction kept in the database is the cause is likely, not proven.
orfs_write_db $::env(ECO_OUT).odb
orfs_write_sdc $::env(ECO_OUT).sdc
extract_and_read eco_$mode
slack_line after
# The clock as routed, against the balance's plan.
if {$mode in {split hold slew}} { clock_report eco_routed }
