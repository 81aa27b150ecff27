# SPINE REGISTERS IN THEIR CHANNELS
# The placer sees wire length only, and it put spine 0's near stage in the middle strip, from where its nets had to go
# round the tile row (horizontal top wiring cannot cross a tile). Every spine register is therefore placed here, before
# global placement, in its spine's channel at the height of the tile pins that it drives or samples, with the inverter
# on its QN beside it. They stay fixed through global placement, and scan_stitch.tcl frees them for legalization.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc tile_pins_on {net direction} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        lappend pins $iterm
    }
    return $pins
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# TILES AND CHANNELS
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vue_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
        dict set tile_boxes $tile [$inst getBBox]
    }
}
if {[dict size $tile_boxes] != 8} {
    utl::error FLW 940 "spine_place.tcl: expected 8 placed tiles, found [dict size $tile_boxes]."
}

# GROUPS
# A group is a spine register with the INV or BUF cells on its QN. Its height is the mean of the tile pins on the
# nets it drives, or else of the tile pins behind its D (through one gate, for the synchronous resets).
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^u_distributor\.g_spine\\?\[(\d)\\?\]\.u_spine\.(\w+)} [$inst getName] -> spine register]} continue
    set qn [$inst findITerm QN]
    if {$qn eq "NULL"} continue
    set members [list $inst]
    set pins [tile_pins_on [$qn getNet] in]
    if {[$qn getNet] ne "NULL"} {
        foreach iterm [[$qn getNet] getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || ![$iterm isInputSignal]} continue
            if {![regexp {^(INV|BUF)} [[$load getMaster] getName]]} continue
            lappend members $load
            set out [single_output $load]
            if {$out ne "NULL"} { lappend pins {*}[tile_pins_on [$out getNet] in] }
        }
    }
    if {![llength $pins]} {
        set d_net [[$inst findITerm D] getNet]
        lappend pins {*}[tile_pins_on $d_net out]
        if {$d_net ne "NULL" && ![llength $pins] && [$d_net getFirstOutput] ne "NULL"} {
            set driver [[$d_net getFirstOutput] getInst]
            if {![[$driver getMaster] isBlock]} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} { lappend pins {*}[tile_pins_on [$iterm getNet] out] }
                }
            }
        }
    }

    # Registers that reach no tile pin (the near valid bits of the far positions) sit at the foot of the north row,
    # halfway down the spine.
    set north [dict get $tile_boxes [expr {4 * $spine}]]
    set south [dict get $tile_boxes [expr {4 * $spine + 2}]]
    set heights {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend heights $y }
    }
    if {[llength $heights]} {
        set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
        set y [expr {max([$south yMin], min([$north yMax], $y))}]
    } else {
        set y [$north yMin]
    }
    set width 0
    foreach member $members { incr width [[$member getMaster] getWidth] }
    lappend groups [list $spine $y $width $members [$inst getName]]
}

# ROWS OF EACH CHANNEL
# Free intervals of every row segment that lies inside the channel, with the cells already placed (taps) taken out.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach spine {0 1} {
        set low [[dict get $tile_boxes [expr {4 * $spine}]] xMax]
        set high [[dict get $tile_boxes [expr {4 * $spine + 1}]] xMin]
        if {[$box xMax] <= $low || [$box xMin] >= $high} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set start [expr {max([$box xMin], $low)}]
        set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
        set end [expr {min([$box xMax], $high)}]
        set end [expr {$origin + (($end - $origin) / $site) * $site}]
        if {$end - $start < 4 * $site} continue
        dict lappend rows $spine [list [$box yMin] [$box yMax] [$row getOrient] $site $origin [list [list $start $end]]]
    }
}
set channel_spans {}
foreach spine [dict keys $rows] {
    lappend channel_spans $spine [[dict get $tile_boxes [expr {4 * $spine}]] xMax] \
        [[dict get $tile_boxes [expr {4 * $spine + 1}]] xMin]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {spine low high} $channel_spans {
        if {[$box xMax] <= $low || [$box xMin] >= $high} continue
        set updated {}
        foreach row [dict get $rows $spine] {
            lassign $row y0 y1 orient site origin free
            if {[$box yMin] < $y1 && [$box yMax] > $y0} {
                set cut {}
                foreach span $free {
                    lassign $span a b
                    if {[$box xMax] <= $a || [$box xMin] >= $b} { lappend cut $span; continue }
                    if {[$box xMin] > $a} { lappend cut [list $a [expr {$origin + (([$box xMin] - $origin) / $site) * $site}]] }
                    if {[$box xMax] < $b} { lappend cut [list [expr {$origin + (([$box xMax] - $origin + $site - 1) / $site) * $site}] $b] }
                }
                set free $cut
            }
            lappend updated [list $y0 $y1 $orient $site $origin $free]
        }
        dict set rows $spine $updated
    }
}

# PLACEMENT
# Groups go in order of height, each into the nearest row with room, as close to the channel's centre line as the
# row allows, and are then fixed.
set placed 0
set largest_offset 0
foreach group [lsort -real -index 1 $groups] {
    lassign $group spine y width members name
    set channel_rows [dict get $rows $spine]
    set centre [expr {([[dict get $tile_boxes [expr {4 * $spine}]] xMax] + [[dict get $tile_boxes [expr {4 * $spine + 1}]] xMin]) / 2}]
    set near {}
    set far {}
    set index 0
    foreach row $channel_rows {
        set distance [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $y)}]
        if {$distance < 20 * $units} { lappend near [list $index $distance] } else { lappend far [list $index $distance] }
        incr index
    }
    set done 0
    foreach entry [concat [lsort -real -index 1 $near] [lsort -real -index 1 $far]] {
        lassign $entry index distance
        lassign [lindex $channel_rows $index] y0 y1 orient site origin free
        set best ""
        foreach span $free {
            lassign $span a b
            if {$b - $a < $width} continue
            set x [expr {max($a, min($b - $width, $centre - $width / 2))}]
            set x [expr {$origin + (($x - $origin) / $site) * $site}]
            if {$x < $a} { set x [expr {$x + $site}] }
            if {$x + $width > $b} continue
            set cost [expr {abs($x + $width / 2 - $centre)}]
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $span $cost $x] }
        }
        if {$best eq ""} continue
        lassign $best span cost x
        set cursor $x
        foreach member $members {
            $member setOrient $orient
            $member setLocation $cursor $y0
            $member setPlacementStatus FIRM
            set cursor [expr {$cursor + [[$member getMaster] getWidth]}]
        }
        lassign $span a b
        set cut {}
        foreach other $free {
            if {$other ne $span} { lappend cut $other; continue }
            if {$x - $a >= $site} { lappend cut [list $a $x] }
            if {$b - $cursor >= $site} { lappend cut [list $cursor $b] }
        }
        lset channel_rows $index [list $y0 $y1 $orient $site $origin $cut]
        dict set rows $spine $channel_rows
        set largest_offset [expr {max($largest_offset, $distance)}]
        set done 1
        break
    }
    if {!$done} { utl::error FLW 941 "spine_place.tcl: no room in spine $spine's channel for $name." }
    incr placed
}
utl::info FLW 942 [format "Placed %d spine registers with their output cells in the spine channels, at most %.2f um from their pins' height." \
    $placed [expr {double($largest_offset) / $units}]]
