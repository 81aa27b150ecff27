source $::env(TOP_FLOW)/bumps.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# BUMP PINS
# Each bump is a pin on the M9 straps of its net under its footprint.
set half [expr {$bumps::footprint / 2}]
set strap_half [expr {$bumps::strap_width / 2}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
        $term setIoType INOUT
        $term setSigType [$net getSigType]
    }
    set count 0
    foreach {owner x y} [bumps::sites] {
        if {$owner ne $net_name} continue
        set pin [odb::dbBPin_create $term]
        foreach strap [bumps::m9_straps $net_name] {
            if {abs($strap - $x) > $half - $strap_half} continue
            odb::dbBox_create $pin $m9 [expr {round(($strap - $strap_half) * $units)}] \
                [expr {round(($y - $half) * $units)}] [expr {round(($strap + $strap_half) * $units)}] \
                [expr {round(($y + $half) * $units)}]
        }
        $pin setPlacementStatus FIRM
        incr count
    }
    puts "$net_name: $count bumps"
}

# STRAP CHECK
# Every source point must lie on an M9 wire of its own net.
foreach net_name {VDD VSS} {
    set boxes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $m9} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set missed 0
    foreach point [bumps::points $net_name] {
        lassign [lmap value $point {expr {round($value * $units)}}] x y
        set hit 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set hit 1; break }
        }
        if {!$hit} { incr missed }
    }
    if {$missed} { error "$net_name: $missed source points lie on no M9 strap of the net" }
}

# CONNECTIVITY
check_power_grid -net VDD
check_power_grid -net VSS

# SPINE REGISTERS
source $::env(TOP_FLOW)/spine_place.tcl
