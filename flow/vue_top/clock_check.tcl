# CLOCK TRUNK ON THE ROUTED TOP
# The tap balance after the tree works on placement parasitics, and nothing balances the trunk again. On the routed top,
# at SS and FF: the tap means lie within TAP_SPREAD of each other, each tile's registers within TILE_OFFSET of the
# register mean, and every SRAM clock at least SRAM_LEAD ahead of it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ODB) $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(CLOCK_SPEF) }
source $::env(TOP_FLOW)/clock_report.tcl
clock_report routed

set tap_spread $::env(TAP_SPREAD)
set tile_offset $::env(TILE_OFFSET)
set sram_lead $::env(SRAM_LEAD)
set groups [clock_report_groups]
set failed 0
foreach corner {slow fast} {
    set means {}
    dict for {key values} $groups {
        lassign $key group group_corner
        if {$group_corner ne $corner || ![string match clk_tap_* $group]} continue
        lappend means [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    if {[llength $means] != 12} {
        puts "clock check fail $corner: [llength $means] taps found, 12 expected"
        incr failed
        continue
    }
    set all [dict get $groups [list all $corner]]
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set ok [expr {$spread <= $tap_spread}]
    puts [format "clock check %s %s: tap means %.1f ps apart (at most %.1f)" [expr {$ok ? "pass" : "fail"}] $corner \
        $spread $tap_spread]
    if {!$ok} { incr failed }

    for {set tile 0} {$tile < 8} {incr tile} {
        set offset [expr {[dict get [clock_report_tile $tile] $corner] - $mean}]
        set ok [expr {abs($offset) <= $tile_offset}]
        puts [format "clock check %s %s: tile %d registers %+.1f ps on the mean (at most %.1f)" \
            [expr {$ok ? "pass" : "fail"}] $corner $tile $offset $tile_offset]
        if {!$ok} { incr failed }
    }

    set least ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        foreach pin {rclk wclk} {
            set times [clock_report_pin "[$inst getName]/$pin"]
            set lead [expr {$mean - [dict get $times core_clk $corner] * 1e12}]
            if {$least eq "" || $lead < [lindex $least 0]} { set least [list $lead "[$inst getName]/$pin"] }
        }
    }
    set ok [expr {$least ne "" && [lindex $least 0] >= $sram_lead}]
    puts [format "clock check %s %s: SRAM clocks at least %.1f ps ahead of the mean, at %s (at least %.1f)" \
        [expr {$ok ? "pass" : "fail"}] $corner [lindex $least 0] [lindex $least 1] $sram_lead]
    if {!$ok} { incr failed }
}
puts [expr {$failed ? "CLOCK CHECK FAIL: $failed items" : "CLOCK CHECK PASS"}]
