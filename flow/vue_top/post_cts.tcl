set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so the SDC is read again before repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# CLOCK WIRE ESTIMATE
# On the regions pass, the stage loads of the trunk and the trees read 0.56 to 0.86 times their placement estimate once
# extracted (M5's 0.172 fF/um; the clock nets' non-default rule doubles their spacing), and the register mean fell by
# 51 ps from global route to extraction while the tile branches, with almost no wire, kept their delay. The tiles were
# padded to the estimate and came 46 to 74 ps late once routed. The balance below reads the clock wires at 0.75 times
# M5's capacitance, M5's resistance unchanged.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.28695E-01
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_report.tcl
clock_report cts

# LEAF BUFFERS BESIDE THEIR REGISTERS
# Where a tap's registers wrap round a tile's corner, the tree builder left some H-tree buffers at branch points beside
# the tile, far from the registers that they drive: on the regions pass a leaf net ran 115 um from the west strip to 12
# registers in the north band, and 21 clock pins read 134 ps of slew at TT against 60 ps. A tree buffer that drives
# only registers and stands more than 15 um from their centroid moves to it, and its longer input wire is driven by
# the buffer above, which has a single load. A centroid inside a macro is left alone.
proc leaf_relocate {block limit} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match clkbuf_* [$buffer getName]]} continue
        set xs 0.0
        set ys 0.0
        set loads 0
        set registers_only 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [$master isBlock]} { set registers_only 0; break }
            lassign [$iterm getAvgXY] found x y
            if {!$found} { set registers_only 0; break }
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr loads
        }
        if {!$registers_only || $loads == 0} continue
        set cx [expr {round($xs / $loads)}]
        set cy [expr {round($ys / $loads)}]
        set box [$buffer getBBox]
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cx - $bx) + abs($cy - $by) <= $limit} continue
        set inside 0
        foreach macro $macros {
            if {$cx >= [$macro xMin] && $cx <= [$macro xMax] && $cy >= [$macro yMin] && $cy <= [$macro yMax]} { set inside 1 }
        }
        if {$inside} continue
        $buffer setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
        $buffer setPlacementStatus PLACED
        incr moved
        puts [format "post_cts.tcl: %s moved %.1f um to the centroid of its %d registers" [$buffer getName] \
            [expr {double(abs($cx - $bx) + abs($cy - $by)) / [$block getDbUnitsPerMicron]}] $loads]
    }
    return $moved
}
set moved [leaf_relocate $block [expr {15 * $units}]]
detailed_placement
estimate_parasitics -placement
utl::info FLW 930 "Moved $moved tree buffers to the registers that they drive."
clock_report leaves

# TAP BALANCE
# The tree builder's trees below the taps differ with their regions. The narrow spines came out earliest (451 ps at
# SS against 525 ps in the west outer strip on the first trial), and the tile registers 30 ps before the mean. Early
# taps and the tile branches get BUFx12 stages in front of their buffer, of the same kind as the trunk's, so that the
# balance holds at FF as well as at SS. The stage count of each minimizes the larger of its two misses, on a stage
# delay measured after the first round.
set stage_delay [dict create slow 20.0 fast 11.0]
set ::pad_count 0
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc tap_pad {block buffer_name count} {
    set buffer [$block findInst $buffer_name]
    set input [$buffer findITerm A]
    set net [$input getNet]
    lassign [$buffer getLocation] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
        set name "${buffer_name}_pad[incr ::pad_count]"
        set pad [odb::dbInst_create $block $::trunk_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
    }
    $input disconnect
    $input connect $net
}

proc tap_means {} {
    set means {}
    dict for {key values} [clock_report_groups] {
        lassign $key group corner
        dict set means $group $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $means
}

for {set round 1} {$round <= 2} {incr round} {
    set means [tap_means]
    set target [dict create]
    foreach corner {slow fast} {
        set latest 0.0
        dict for {group corners} $means {
            if {[string match clk_tap_* $group]} { set latest [expr {max($latest, [dict get $corners $corner])}] }
        }
        dict set target $corner $latest
    }
    set misses {}
    dict for {group corners} $means {
        if {![string match clk_tap_* $group]} continue
        dict set misses "clktap_[string range $group 8 end]" [lmap corner {slow fast} {
            expr {[dict get $target $corner] - [dict get $corners $corner]}
        }]
    }
    # Each spine's north pair is padded in front of its north buffer, and its south pair in front of its row buffer.
    foreach side {west east} half {0 1} {
        foreach buffer {north row} tiles [list [list [expr {4 * $half}] [expr {4 * $half + 1}]] \
            [list [expr {4 * $half + 2}] [expr {4 * $half + 3}]]] {
            set sums {0.0 0.0}
            foreach tile $tiles {
                set times [clock_report_tile $tile]
                set sums [lmap sum $sums corner {slow fast} {
                    expr {$sum + [dict get $target $corner] - [dict get $times $corner]}
                }]
            }
            dict set misses clktile_${side}_$buffer [lmap sum $sums {expr {$sum / 2.0}}]
        }
    }
    set added 0
    set padded {}
    dict for {buffer miss} $misses {
        lassign $miss slow fast
        set best 0
        set best_error [expr {max(abs($slow), abs($fast))}]
        for {set count 1} {$count <= 8} {incr count} {
            set error [expr {max(abs($slow - $count * [dict get $stage_delay slow]), \
                abs($fast - $count * [dict get $stage_delay fast]))}]
            if {$error < $best_error} { set best $count; set best_error $error }
        }
        if {$best == 0} continue
        tap_pad $block $buffer $best
        dict set padded $buffer $best
        incr added $best
        puts [format "post_cts.tcl: round %d %s %+.1f ps at SS, %+.1f ps at FF, %d stages" $round $buffer $slow $fast $best]
    }
    detailed_placement
    estimate_parasitics -placement
    if {$added == 0} break

    # Stage delay from the taps that moved
    set before $means
    set means [tap_means]
    foreach corner {slow fast} {
        set sum 0.0
        set stages 0
        dict for {buffer count} $padded {
            set group "clk_tap_[string range $buffer 7 end]"
            if {![string match clktap_* $buffer] || ![dict exists $before $group]} continue
            set sum [expr {$sum + [dict get $means $group $corner] - [dict get $before $group $corner]}]
            incr stages $count
        }
        if {$stages > 0} { dict set stage_delay $corner [expr {$sum / $stages}] }
    }
    puts [format "post_cts.tcl: stage delay %.1f ps at SS, %.1f ps at FF" [dict get $stage_delay slow] [dict get $stage_delay fast]]
}
clock_report balanced

read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# SCAN ORDER BY LEAF CLOCK
# The top's chains were stitched by location before the tree existed. Each is ordered again so that neighbours share a
# leaf clock net, which keeps shift paths free of skew and of hold buffers. Repair has put buffers on some links, so a
# chain is followed through them, and those left driving nothing are removed afterwards.
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(PROJECT_DIR)/flow/lib/scan_restitch.tcl

# Next scan flop after net, through buffers.
proc next_scan_flop {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return ""
}

set orders {}
set crossings {}
foreach chain {32 33 34 35} {
    set flops {}
    set inst [next_scan_flop [port_net $block "scan_in\[$chain\]"]]
    while {$inst ne "" && [llength $flops] < 10000} {
        lappend flops $inst
        set inst [next_scan_flop [[$inst findITerm QN] getNet]]
    }
    set end_flop [lindex $flops end]
    if {[$end_flop getName] ne "scan_out_stage_$chain"} {
        utl::error FLW 954 "post_cts.tcl: chain $chain ends on [$end_flop getName], not on its port's end stage"
    }
    set flops [lrange $flops 0 end-1]
    dict set orders $chain [concat [leaf_order $flops [expr {10 * $units}]] [list $end_flop]]
    dict set crossings $chain [leaf_crossings $flops]
}

dict for {chain order} $orders {
    set previous [input_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        if {[string match scan_out_stage_* [$inst getName]]} {
            [$inst findITerm D] disconnect
            [$inst findITerm D] connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    drive_output_port $block "scan_out\[$chain\]" $previous
    utl::info FLW 923 "Scan chain $chain: [llength $order] flops, [dict get $crossings $chain] links across leaf nets before and [leaf_crossings $order] after."
}

set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set swept 1
    }
}
utl::info FLW 924 "Removed $removed buffers left without loads by the new chain order."
estimate_parasitics -placement

# LONG WIRES
# The tile's Liberty gives its pins no slew limit, so long wires into the tiles are repaired against the SDC's. The
# 20% margins cover the longer wires that global routing finds, since repair after global routing is skipped.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
clock_report repaired
