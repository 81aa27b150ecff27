# CLOCK BALANCE ON THE ROUTED TOP
# The tree stage balances the taps and the four tile pairs by BUFx12 pad stages on estimated clock wires. On the regions
# and strips passes the estimates did not follow the extraction alike for the register trees and the tile branches: the
# routed tile registers came 24 to 74 ps after the register mean at SS, and the spine taps 12 to 49 ps after the others
# (run record "Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock
# wires"). Here the same pad stages are taken off or added on the routed top's extracted parasitics. A pad stage stands
# next to the buffer that it feeds, so its nets are a few microns long: a removed stage merges two such nets, and an
# added one splits one. Those nets are routed again with the ECO's other nets, and until then they are timed without
# wire.
#
# Needs clock_report.tcl, the SPEF of both corners, and ::clock_tree_built. rebalance_clock returns the nets to route
# again.

set ::rebalance_stage [dict create slow 22.4 fast 13.5]
set ::rebalance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# {group {slow fast}}: the mean arrival (ps) of each tap's registers and of all registers.
proc rebalance_means {} {
    set means {}
    dict for {key values} [clock_report_groups] {
        lassign $key group corner
        dict set means $group $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $means
}

# Stage count (negative: stages taken off) that minimizes the larger of the misses at SS and FF, between -limit and 8.
proc rebalance_count {slow fast limit} {
    set best 0
    set best_error [expr {max(abs($slow), abs($fast))}]
    for {set count [expr {-$limit}]} {$count <= 8} {incr count} {
        set error [expr {max(abs($slow - $count * [dict get $::rebalance_stage slow]), \
            abs($fast - $count * [dict get $::rebalance_stage fast]))}]
        if {$error < $best_error - 1e-9} { set best $count; set best_error $error }
    }
    return $best
}

# The pad stages in front of a buffer, nearest first.
proc rebalance_pads {block buffer_name} {
    set pads {}
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} { error "clock_rebalance.tcl: no buffer $buffer_name" }
    set net [[$buffer findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match "${buffer_name}_pad*" [$inst getName]]} break
        lappend pads $inst
        set net [[$inst findITerm A] getNet]
    }
    return $pads
}

# Takes off the count pad stages nearest the buffer. Returns the nets to route again.
proc rebalance_remove {block buffer_name count} {
    set nets {}
    set buffer [$block findInst $buffer_name]
    foreach pad [lrange [rebalance_pads $block $buffer_name] 0 [expr {$count - 1}]] {
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        odb::dbInst_destroy $pad
        foreach iterm $loads { $iterm disconnect; $iterm connect $input }
        odb::dbNet_destroy $output
        dict set nets [$input getName] $input
    }
    return $nets
}

# Adds count pad stages in front of the buffer, placed on it for legalization. Returns the nets to route again.
proc rebalance_add {block buffer_name count} {
    set nets {}
    set buffer [$block findInst $buffer_name]
    set input [$buffer findITerm A]
    set net [$input getNet]
    dict set nets [$net getName] $net
    lassign [$buffer getLocation] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
        set name "${buffer_name}_pad[incr ::pad_count]"
        while {[$block findInst $name] ne "NULL"} { set name "${buffer_name}_pad[incr ::pad_count]" }
        set pad [odb::dbInst_create $block $::rebalance_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
        dict set nets [$net getName] $net
    }
    $input disconnect
    $input connect $net
    return $nets
}

proc rebalance_clock {} {
    set block [ord::get_db_block]
    if {![info exists ::pad_count]} { set ::pad_count 1000 }
    set means [rebalance_means]

    # Taps aim at the median of the tap means at SS, and the tile pairs at the register mean that the taps will then
    # give, each tap weighted by its register count.
    set groups [clock_report_groups]
    set taps [lsort [lmap key [dict keys $means] {expr {[string match clk_tap_* $key] ? $key : [continue]}}]]
    set target {}
    foreach corner {slow fast} {
        set values [lsort -real [lmap tap $taps {dict get $means $tap $corner}]]
        set n [llength $values]
        dict set target $corner [expr {$n % 2 ? [lindex $values [expr {$n / 2}]] : \
            ([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
    }
    set plan {}
    set shift {slow 0.0 fast 0.0}
    set total 0
    foreach tap $taps {
        set buffer "clktap_[string range $tap 8 end]"
        set available [llength [rebalance_pads $block $buffer]]
        set misses [lmap corner {slow fast} {expr {[dict get $target $corner] - [dict get $means $tap $corner]}}]
        set count [rebalance_count {*}$misses $available]
        set registers [llength [dict get $groups [list $tap slow]]]
        incr total $registers
        foreach corner {slow fast} {
            dict set shift $corner [expr {[dict get $shift $corner] + $registers * $count * [dict get $::rebalance_stage $corner]}]
        }
        puts [format "clock_rebalance.tcl: %s %+.1f ps at SS, %+.1f ps at FF, %d of %d stages off, %d added" $buffer \
            {*}$misses [expr {$count < 0 ? -$count : 0}] $available [expr {$count > 0 ? $count : 0}]]
        if {$count != 0} { dict set plan $buffer $count }
    }
    set mean {}
    foreach corner {slow fast} {
        dict set mean $corner [expr {[dict get $means all $corner] + [dict get $shift $corner] / double($total)}]
    }
    foreach side {west east} half {0 1} {
        foreach buffer {north row} tiles [list [list [expr {4 * $half}] [expr {4 * $half + 1}]] \
            [list [expr {4 * $half + 2}] [expr {4 * $half + 3}]]] {
            set sums {0.0 0.0}
            foreach tile $tiles {
                set times [clock_report_tile $tile]
                set sums [lmap sum $sums corner {slow fast} {
                    expr {$sum + [dict get $mean $corner] - [dict get $times $corner]}
                }]
            }
            set misses [lmap sum $sums {expr {$sum / 2.0}}]
            set name clktile_${side}_$buffer
            set available [llength [rebalance_pads $block $name]]
            set count [rebalance_count {*}$misses $available]
            puts [format "clock_rebalance.tcl: %s %+.1f ps at SS, %+.1f ps at FF, %d of %d stages off, %d added" $name \
                {*}$misses [expr {$count < 0 ? -$count : 0}] $available [expr {$count > 0 ? $count : 0}]]
            if {$count != 0} { dict set plan $name $count }
        }
    }

    set nets {}
    set removed 0
    set added 0
    dict for {buffer count} $plan {
        if {$count < 0} {
            set nets [dict merge $nets [rebalance_remove $block $buffer [expr {-$count}]]]
            incr removed [expr {-$count}]
        } else {
            set nets [dict merge $nets [rebalance_add $block $buffer $count]]
            incr added $count
        }
    }
    utl::info FLW 965 "Clock balance on the routed top: $removed pad stages taken off, $added added, [dict size $nets] clock nets to route again."
    return $nets
}
