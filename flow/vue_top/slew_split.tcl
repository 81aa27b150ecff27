# SLEW ON DETOURED NETS OF THE ROUTED TOP
# On the next pass, after the hold ECO, the sign-off read 3 pins over the 320 ps slew limit at SS, on 2 nets that the
# detailed router had taken far from their global route: net9511, from a BUFx3 in the middle strip to spine 0's
# near_operand_q[185], had a guide of 214 um and a route of about 386 um, 170 um of it on M3, and read 838 ps (run
# record "Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires").
# Such a slew comes from the wire's own resistance, so a stronger driver does not mend it. Here each net with a load
# over the limit on the extracted parasitics gets a buffer at the middle of its routed path, which then drives that
# load; each half of the wire has about a quarter of the slew. The buffer stands at the first point along the path, from
# the middle outwards, that lies outside every macro with 2 um to spare, and legalization places it there. A clock pin
# over the clock slew limit (below) is split the same way, its new buffer of the driver's cell and its new net a clock
# net.
#
# split_slew_nets returns the nets to route again: each split net and its new half. A net with more than one load is
# not split. Its driver, if it is an LVT cell, takes the SLVT cell of the same function and layout instead, which needs
# no new wire: on the third hold ECO of the next pass, a net of 10 loads read 322.1 ps at SS, 2.1 ps over the limit,
# after the hold mode's route. Such cells are listed in ::slew_vt_swapped, so that the ECO does not take them for
# resized cells and route their nets again. A clock net's driver is not swapped.

set ::slew_split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Loads over the slew limit at any corner, as {pin slew limit} from the sign-off limits in the SDC.
proc slew_violating_pins {} {
    set pins {}
    with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# CLOCK PINS OVER THE CLOCK SLEW LIMIT
# The sign-off holds every clock pin to ECO_CLOCK_SLEW ps at TT, a corner that the ECO sessions do not load, and the
# SDC's 320 ps limit does not see it. On the sign-off of the run at commit 495a601, scan_out_stage_35/CLK, the only load
# of a net whose buffer repair_design had placed 105 um away, read 66.9 ps at TT against 60 (70.4 at SS, 65.3 at FF),
# and the next clock pins 43.1 ps at TT and 56.7 at SS. A pin's slew at SS is at least its slew at TT, so the clock pins
# of registers and macros over the limit at any loaded corner are taken here, and a pin kept within it at SS is within
# it at TT.
proc slew_clock_pins {} {
    set limit [expr {$::env(ECO_CLOCK_SLEW) * 1e-12}]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [sta::time_ui_sta [get_property $pin slew_max]]
        if {$slew <= $limit} continue
        set name [get_full_name $pin]
        lappend pins $name
        puts [format "slew_split.tcl: clock pin %s reads %.1f ps at its slowest corner, over %s ps" $name \
            [expr {$slew * 1e12}] $::env(ECO_CLOCK_SLEW)]
    }
    return [lsort -unique $pins]
}

# The points of a wire along its route from one point to another, in order. The router stores a wire as many paths,
# joined where they share a point (a via keeps its point), and patches as rectangles, which are left out. The wire is
# taken as a graph of its points, and the route is the shortest walk between the points nearest the two ends.
proc slew_path_points {wire from to} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set edges {}
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || \
            $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] && $point ne $previous} {
                dict lappend edges $previous $point
                dict lappend edges $point $previous
            }
            set previous $point
        }
    }
    if {![dict size $edges]} { return {} }
    set ends {}
    foreach target [list $from $to] {
        set best {}
        set best_distance {}
        foreach node [dict keys $edges] {
            set d [expr {abs([lindex $node 0] - [lindex $target 0]) + abs([lindex $node 1] - [lindex $target 1])}]
            if {$best_distance eq "" || $d < $best_distance} { set best $node; set best_distance $d }
        }
        lappend ends $best
    }
    lassign $ends start goal
    # Dijkstra over the points, with Manhattan lengths.
    set distance [dict create $start 0]
    set back [dict create]
    set open [list $start]
    set done [dict create]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] - [dict get $distance $b]}}} $distance] $open]
        set node [lindex $open 0]
        set open [lrange $open 1 end]
        if {[dict exists $done $node]} continue
        dict set done $node 1
        if {$node eq $goal} break
        foreach next [dict get $edges $node] {
            set d [expr {[dict get $distance $node] + abs([lindex $next 0] - [lindex $node 0]) + \
                abs([lindex $next 1] - [lindex $node 1])}]
            if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
                dict set distance $next $d
                dict set back $next $node
                lappend open $next
            }
        }
    }
    if {![dict exists $done $goal]} { return {} }
    set points [list $goal]
    set node $goal
    while {$node ne $start} {
        set node [dict get $back $node]
        set points [linsert $points 0 $node]
    }
    return $points
}

# The point at the given length along the path.
proc slew_point_at {points length} {
    set walked 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $step >= $length && $step > 0} {
            set t [expr {double($length - $walked) / $step}]
            return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [lindex $points end]
}

proc slew_path_length {points} {
    set total 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $total
}

set ::slew_vt_swapped {}

# Gives an LVT driver the SLVT cell of the same name, whose footprint and pins are the LVT cell's.
proc slew_vt_swap {driver net} {
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> function]} {
        utl::warn FLW 976 "Slew: driver [$inst getName] of net [$net getName] is a [$master getName], not an LVT cell, and is kept."
        return
    }
    set fast [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
    if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
        utl::warn FLW 976 "Slew: driver [$inst getName] of net [$net getName] has no SLVT cell of its footprint, and is kept."
        return
    }
    $inst swapMaster $fast
    lappend ::slew_vt_swapped [$inst getName]
    utl::info FLW 975 "Slew: driver [$inst getName] of net [$net getName] from [$master getName] to [$fast getName]."
}

proc split_slew_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spare [expr {2 * $dbu}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set core [$block getCoreArea]
    set nets {}
    set done {}
    set clock_pins [slew_clock_pins]
    foreach pin_name [lsort -unique [concat [slew_violating_pins] $clock_pins]] {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} { error "slew_split.tcl: no pin $pin_name" }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set type [$net getSigType]
        set clock [expr {$pin_name in $clock_pins && $type eq "CLOCK"}]
        if {$type ne "SIGNAL" && !$clock} {
            utl::warn FLW 971 "Slew: $pin_name is on $type net [$net getName], which is not split."
            continue
        }
        set wire [$net getWire]
        set iterm [lindex [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
        set driver [$net getFirstOutput]
        if {$wire eq "NULL" || [llength [$net getITerms]] != 2 || $iterm eq "" || $driver eq "NULL"} {
            utl::warn FLW 972 "Slew: net [$net getName] of $pin_name has more than one load or no wire, and is not split."
            # A clock net's driver keeps its cell, so that the clock's stages keep their delays.
            if {!$clock} { slew_vt_swap $driver $net }
            continue
        }
        set ends {}
        foreach end [list $driver $iterm] {
            set box [[$end getInst] getBBox]
            lassign [$end getAvgXY] ok x y
            if {!$ok} { set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
            lappend ends [list $x $y]
        }
        set points [slew_path_points $wire {*}$ends]
        if {[llength $points] < 2} {
            utl::warn FLW 974 "Slew: no route found along net [$net getName] of $pin_name, which is not split."
            continue
        }
        set total [slew_path_length $points]
        set place {}
        for {set offset 0} {$offset <= $total / 2} {incr offset [expr {$dbu / 2}]} {
            foreach length [list [expr {$total / 2 + $offset}] [expr {$total / 2 - $offset}]] {
                lassign [slew_point_at $points $length] x y
                if {$x < [$core xMin] + $spare || $x > [$core xMax] - $spare || $y < [$core yMin] + $spare || \
                    $y > [$core yMax] - $spare} continue
                set free 1
                foreach box $macros {
                    if {$x > [$box xMin] - $spare && $x < [$box xMax] + $spare && $y > [$box yMin] - $spare && \
                        $y < [$box yMax] + $spare} { set free 0; break }
                }
                if {$free} { set place [list $x $y]; break }
            }
            if {[llength $place]} break
        }
        if {![llength $place]} {
            utl::warn FLW 973 "Slew: no free point along net [$net getName], which is not split."
            continue
        }
        set name "[$net getName]_slew"
        if {[$block findInst $name] ne "NULL"} { error "slew_split.tcl: $name exists already" }
        # A clock net's new buffer takes the driver's cell, as the clock split's buffers do.
        set master $::slew_split_master
        if {$clock && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set master [[$driver getInst] getMaster]
        }
        set buffer [odb::dbInst_create $block $master $name]
        set half [odb::dbNet_create $block "${name}_net"]
        $half setSigType $type
        $iterm disconnect
        $iterm connect $half
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $half
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        puts [format "slew_split.tcl: %s, %.1f um routed, buffer %s (%s) at (%.1f, %.1f) drives %s" [$net getName] \
            [expr {$total / double($dbu)}] $name [$master getName] [expr {[lindex $place 0] / double($dbu)}] \
            [expr {[lindex $place 1] / double($dbu)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict set nets [$net getName] $net
        dict set nets [$half getName] $half
    }
    utl::info FLW 970 "Slew: [expr {[dict size $nets] / 2}] nets split at the middle of their routed path."
    return $nets
}
