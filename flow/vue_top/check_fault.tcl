read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A copy of the placed top with three floorplan faults: the left tile of the first pair unmirrored, the second
# spine widened by 2 um, and one VSS bump handed to VDD.
set tile [$block findInst {g_tile\[0\].u_tile}]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus LOCKED

set tile [$block findInst {g_tile\[3\].u_tile}]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 2 * $units}] $y
$tile setPlacementStatus LOCKED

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

write_db $::env(OUT)
