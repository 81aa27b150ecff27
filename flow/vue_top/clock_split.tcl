# FAR CLOCK LOADS ON THE ROUTED TOP
# On the strips pass, one leaf of the east outer north tap drove ten loads along 85 um of the east strip (the SRAM
# enable registers of one slice, beside their SRAMs, and a dummy load), and its five far clock pins read 79.5 ps of slew
# at TT against the clock slew limit of 60 ps (run record "Top: idle flags reduced per spine, M7 strips at the tiles'
# sides, and a balance on calibrated clock wires"). The tree stage's leaf move (post_cts.tcl) skips a net with a dummy
# load, and the tree builder leaves such a leaf's buffer beside the dummy. On the next pass the hold ECO split each leaf
# whose loads spanned more than 60 um into a near and a far half by distance from the buffer; one leaf of the west
# outer north tap then kept 4 registers about 80 um from its buffer, and they read 75.5 ps at TT (run record "Top: 2 um
# M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires").
#
# Here the loads of a leaf (three loads or more) that has a register more than the reach from its buffer are split by
# distance: the loads within 15 um of the buffer stay on it, and the others go to new buffers of the buffer's cell, fed
# from its input net and placed at their centroid, one buffer for a group whose span along its longer axis is within the
# reach and two, split at the median, for a wider one. A buffer that keeps no load is taken off. Each register is then
# within about half the reach of a buffer, at the same number of stages from the tap.
#
# split_far_clock_loads returns the nets to route again: the leaf, its input net and the new nets.

proc split_centroid {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    set n [llength $loads]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# {axis span}: the longer axis of the loads (1 for x, 2 for y) and their span along it.
proc split_span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$dy > $dx ? [list 2 $dy] : [list 1 $dx]}]
}

proc split_far_clock_loads {reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set near_limit [expr {15 * $dbu}]
    set nets {}
    set count 0
    set added 0
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set driver_master [$driver_inst getMaster]
        if {![string match BUF* [$driver_master getName]]} continue
        set box [$driver_inst getBBox]
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        set near {}
        set far {}
        set far_register 0
        set blocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set blocked 1; break }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [$inst getLocation] x y }
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$distance <= $near_limit} {
                lappend near [list $iterm $x $y]
            } else {
                lappend far [list $iterm $x $y]
                if {[[$inst getMaster] isSequential] && $distance > $reach} { set far_register 1 }
            }
        }
        # A net of one or two loads is a repeater's or a trunk's, not a leaf.
        if {$blocked || !$far_register || [llength $near] + [llength $far] < 3} continue

        lassign [split_span $far] axis span
        if {$span <= $reach} {
            set groups [list $far]
        } else {
            set sorted [lsort -real -index $axis $far]
            set half [expr {[llength $sorted] / 2}]
            set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }
        set input [[$driver_inst findITerm A] getNet]
        if {$input eq "NULL"} { error "clock_split.tcl: [$driver_inst getName] has no input net" }
        set index 0
        foreach group $groups {
            set name "[$driver_inst getName]_far[incr index]"
            if {[$block findInst $name] ne "NULL"} { error "clock_split.tcl: $name exists already" }
            set buffer [odb::dbInst_create $block $driver_master $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            $new_net setSigType CLOCK
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            lassign [split_centroid $group] cx cy
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $new_net
            dict set nets [$new_net getName] $new_net
            incr added
            puts [format "clock_split.tcl: %s, %d of %d loads to %s at (%.1f, %.1f)" [$net getName] [llength $group] \
                [expr {[llength $near] + [llength $far]}] $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        }
        dict set nets [$input getName] $input
        if {[llength $near]} {
            dict set nets [$net getName] $net
        } else {
            puts "clock_split.tcl: [$driver_inst getName] keeps no load and is taken off"
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $net
            incr removed
        }
        incr count
    }
    utl::info FLW 966 "Clock leaves with registers over $reach_um um from their buffer: $count, $added buffers added,\
        $removed taken off."
    return $nets
}
