# LONG CLOCK LEAVES ON THE ROUTED TOP
# On the strips pass, one leaf of the east outer north tap drove ten loads along 85 um of the east strip (the SRAM
# enable registers of one slice, beside their SRAMs, and a dummy load), and its five far clock pins read 79.5 ps of slew
# at TT against the clock slew limit of 60 ps (run record "Top: idle flags reduced per spine, M7 strips at the tiles'
# sides, and a balance on calibrated clock wires"). On the next pass at global route the same leaf's BUFx8 stands at the
# net's south end: the tree stage's leaf move (post_cts.tcl) skips a net with a dummy load. Here a leaf net whose loads
# include a register and span more than the limit along their longer axis is split: the loads of its far half, counted
# along that axis from the driver, move to a new buffer of the driver's cell, placed at their centroid and fed from the
# driver's input net. Each half then spans about half as much wire with half the load.
#
# split_long_leaves returns the nets to route again: both halves and the input net, which gains a load.

proc split_long_leaves {limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set nets {}
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set driver_master [$driver_inst getMaster]
        if {![string match BUF* [$driver_master getName]]} continue
        set loads {}
        set registers 0
        set blocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set blocked 1; break }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [$inst getLocation] x y }
            lappend loads [list $iterm $x $y]
            incr registers [[$inst getMaster] isSequential]
        }
        if {$blocked || $registers == 0 || [llength $loads] < 4} continue
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($dx, $dy) <= $limit} continue

        # Far half along the longer axis, counted from the driver.
        set axis [expr {$dy > $dx ? 2 : 1}]
        lassign [$driver_inst getLocation] driver_x driver_y
        set origin [expr {$axis == 2 ? $driver_y : $driver_x}]
        set sorted [lsort -real -index $axis [lmap load $loads {
            list [lindex $load 0] [lindex $load 1] [lindex $load 2] [expr {abs([lindex $load $axis] - $origin)}]
        }]]
        set sorted [lsort -real -index 3 $sorted]
        set far [lrange $sorted [expr {[llength $sorted] / 2}] end]

        set input [[$driver_inst findITerm A] getNet]
        if {$input eq "NULL"} { error "clock_split.tcl: [$driver_inst getName] has no input net" }
        set name "[$driver_inst getName]_split"
        if {[$block findInst $name] ne "NULL"} { error "clock_split.tcl: $name exists already" }
        set buffer [odb::dbInst_create $block $driver_master $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        $new_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach load $far {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $new_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $far]
        $buffer setLocation [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $new_net
        puts [format "clock_split.tcl: %s, %d loads over %.1f um; %d move to %s at (%.1f, %.1f)" [$net getName] \
            [llength $loads] [expr {max($dx, $dy) / double($dbu)}] $n $name [expr {$sum_x / $n / double($dbu)}] \
            [expr {$sum_y / $n / double($dbu)}]]
        dict set nets [$net getName] $net
        dict set nets [$new_net getName] $new_net
        dict set nets [$input getName] $input
        incr count
    }
    utl::info FLW 966 "Clock leaves longer than $limit_um um split: $count."
    return $nets
}
