read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A copy of the placed top with six faults: tile 0 unmirrored, the spine between tiles 2 and 3 widened by 2 um,
# tiles 5 and 7 swapped between the rows, one VSS bump handed to VDD, one of the top's scan chains cut at a flop's
# scan input, and one register of spine 1 moved into the middle strip.
set tile [$block findInst {g_tile\[0\].u_tile}]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus LOCKED

set tile [$block findInst {g_tile\[3\].u_tile}]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 2 * $units}] $y
$tile setPlacementStatus LOCKED

set near [$block findInst {g_tile\[5\].u_tile}]
set far [$block findInst {g_tile\[7\].u_tile}]
set near_location [$near getLocation]
set far_location [$far getLocation]
foreach tile [list $near $far] location [list $far_location $near_location] {
    $tile setPlacementStatus PLACED
    $tile setLocation {*}$location
    $tile setPlacementStatus LOCKED
}

set m9 [[ord::get_db_tech] findLayer M9]
set vss [$block findBTerm VSS]
set vdd [$block findBTerm VDD]
foreach bpin [$vss getBPins] {
    set boxes [$bpin getBoxes]
    if {[lsort -unique [lmap box $boxes {$box getTechLayer}]] ne [list $m9]} continue
    set moved [odb::dbBPin_create $vdd]
    foreach box $boxes {
        odb::dbBox_create $moved $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $moved setPlacementStatus FIRM
    odb::dbBPin_destroy $bpin
    break
}

foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match *u_drain_buffer* [$inst getName]]} continue
    $si disconnect
    break
}

foreach inst [$block getInsts] {
    if {![string match {u_distributor.g_spine\\\[1\\\].u_spine.far_operand_q*} [$inst getName]]} continue
    if {[$inst findITerm SI] eq "NULL"} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {220 * $units}] [expr {100 * $units}]
    break
}

write_db $::env(OUT)
