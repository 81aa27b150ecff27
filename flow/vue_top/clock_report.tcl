# CLOCK ARRIVALS BY TAP
# The core clock's arrival (ps, midway between early and late) at the registers of each trunk tap, at the tile clock
# pins plus the tile's insertion delay, and at the SRAM clock pins, for every corner that is loaded. A register belongs
# to the first tap net that its clock reaches going up the tree.
source /opt/signoff/sdc.tcl

proc clock_report_tap {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 30 && $net ne "NULL"} {incr hop} {
        if {[string match clk_tap_* [$net getName]]} { return [$net getName] }
        if {[info exists ::clock_report_cache([$net getName])]} { return $::clock_report_cache([$net getName]) }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

proc clock_report_stats {values} {
    set count [llength $values]
    if {!$count} { return "0 - - -" }
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [format "%d %.1f %.1f %.1f" $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_report_pin {pin_name} {
    set pin [get_pins $pin_name]
    return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}

# Liberty insertion delay of the tile at a corner, the middle of its early and late clock tree paths.
proc clock_report_insertion {liberty} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            error "clock_report.tcl: no $type in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# {{group corner} {arrivals}}: the registers of each tap and of all taps ("all"), in ps.
proc clock_report_groups {} {
    array unset ::clock_report_cache
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies core_clk]} { error "clock_report.tcl: core_clk reaches no register" }
    set groups {}
    dict for {pin times} [dict get $latencies core_clk] {
        set tap [clock_report_tap [sta::sta_to_db_pin $pin]]
        dict for {corner seconds} $times {
            dict lappend groups [list $tap $corner] [expr {$seconds * 1e12}]
            dict lappend groups [list all $corner] [expr {$seconds * 1e12}]
        }
    }
    return $groups
}

# {corner ps}: when tile's registers see the clock, its pin's arrival plus its insertion delay.
proc clock_report_tile {tile} {
    if {![info exists ::clock_report_insertions]} {
        set ::clock_report_insertions [dict create slow [clock_report_insertion $::env(TILE_SLOW_LIB)] \
            fast [clock_report_insertion $::env(TILE_FAST_LIB)]]
    }
    set insertion $::clock_report_insertions
    set times [clock_report_pin "g_tile\\\[$tile\\\].u_tile/core_clk"]
    if {![dict exists $times core_clk]} { error "clock_report.tcl: no core_clk arrival at tile $tile" }
    set found {}
    dict for {corner seconds} [dict get $times core_clk] {
        dict set found $corner [expr {$seconds * 1e12 + [dict get $insertion $corner]}]
    }
    return $found
}

proc clock_report {tag} {
    set block [ord::get_db_block]
    set groups [clock_report_groups]
    set corners [lsort -unique [lmap key [dict keys $groups] {lindex $key 1}]]
    set taps [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
    foreach tap $taps {
        set line "clock_report $tag: $tap"
        foreach corner $corners {
            append line " | $corner [clock_report_stats [dict get $groups [list $tap $corner]]]"
        }
        puts $line
    }

    # SRAM pins: arrival and lead on the register mean. Tile pins: arrival plus the tile's insertion, against the mean.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        # vue_tile_grt is the tile's routing abstract during global routing (tile_grt_abstract.tcl).
        if {$master in {vue_tile vue_tile_grt}} {
            set tile [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
            set registers [clock_report_tile $tile]
            set line "clock_report $tag: tile $tile registers"
            foreach corner $corners {
                set mean [lindex [clock_report_stats [dict get $groups [list all $corner]]] 1]
                set time [dict get $registers $corner]
                append line [format " | %s %.1f (%+.1f on the mean)" $corner $time [expr {$time - $mean}]]
            }
            puts $line
            continue
        }
        if {$master ne "fakeregfile_128x64"} continue
        set pin "[$inst getName]/rclk"
        set times [clock_report_pin $pin]
        if {![dict exists $times core_clk]} { error "clock_report.tcl: no core_clk arrival at $pin" }
        set line "clock_report $tag: $pin"
        foreach corner $corners {
            set mean [lindex [clock_report_stats [dict get $groups [list all $corner]]] 1]
            set arrival [expr {[dict get $times core_clk $corner] * 1e12}]
            append line [format " | %s %.1f (%.1f ahead of the mean)" $corner $arrival [expr {$mean - $arrival}]]
        }
        puts $line
    }
}
