# M7 OVER THE TILES
# The global router takes a macro's obstruction on one layer as blocking the layer above it too, so with the tile's
# M6 obstruction it gave M7 no capacity over the tiles. The 336 far-stage bits of each spine then had only the 12 um
# spine to cross the north row, and about 1,300 nets went round the tile rows (the run record of the spine change).
# For global routing only, each tile takes a copy of its abstract without the M6 obstruction (tile_grt_use), M6 over
# each tile gets no capacity by a region adjustment, and the tile's own abstract comes back before the database is
# written (tile_grt_restore), so detailed routing sees the real obstructions. A tile's M1 to M5 obstructions stay.
#
# The adjustment stops 0.6 um inside the tile's edges. Over the whole tile it also took M6 from the 0.57 um global-route
# cells that straddle a tile edge, whose other layers the tile's obstructions already block, and seven such cells
# beside the spine registers and the bank channels kept an overflow of 1 through 30 rounds (GRT-0116).
proc tile_grt_abstract {lef out} {
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set obs_start [string first "  OBS" $text]
    if {$obs_start < 0} { error "no OBS section in $lef" }
    set obs_end [string first "\n  END" $text $obs_start]
    set kept {}
    set layer ""
    set dropped 0
    foreach line [split [string range $text $obs_start $obs_end] "\n"] {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            if {$layer eq "M6"} { incr dropped; continue }
        } elseif {$layer eq "M6" && [regexp {^\s+RECT} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped < 2} { error "no M6 obstruction in $lef" }
    set text "[string range $text 0 [expr {$obs_start - 1}]][join $kept "\n"][string range $text [expr {$obs_end + 1}] end]"
    if {[regsub {MACRO vue_tile\n} $text "MACRO vue_tile_grt\n" text] != 1 || [regsub {END vue_tile\n} $text "END vue_tile_grt\n" text] != 1} {
        error "no MACRO vue_tile in $lef"
    }
    set stream [open $out w]
    puts -nonewline $stream $text
    close $stream
}

# The timing engine compares the two cells' arcs when a master is swapped, so the copy takes the tile's Liberty too.
proc tile_grt_liberty {lib out} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub {library \(vue_tile\)} $text {library (vue_tile_grt)} text] != 1 ||
        [regsub {cell \(\"?vue_tile\"?\)} $text {cell ("vue_tile_grt")} text] != 1} {
        error "no library and cell vue_tile in $lib"
    }
    set stream [open $out w]
    puts -nonewline $stream $text
    close $stream
}

proc tile_grt_use {} {
    set grt_lef [file join $::env(RESULTS_DIR) vue_tile_grt.lef]
    tile_grt_abstract $::env(TILE_LEF) $grt_lef
    # Each corner that the session loaded (the ECO's fast mode loads the fast corner alone).
    foreach corner [sta::scenes] {
        set variable [dict get {slow TILE_SLOW_LIB fast TILE_FAST_LIB} $corner]
        set grt_lib [file join $::env(RESULTS_DIR) vue_tile_grt_$corner.lib]
        tile_grt_liberty $::env($variable) $grt_lib
        read_liberty -corner $corner $grt_lib
    }
    read_lef -library $grt_lef
    set ::tile_grt_master [[ord::get_db] findMaster vue_tile_grt]
    set ::tile_own_master [[ord::get_db] findMaster vue_tile]
    set ::tile_grt_insts {}
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $::tile_own_master} continue
        if {![$inst swapMaster $::tile_grt_master]} { error "cannot swap [$inst getName] to the routing abstract" }
        lappend ::tile_grt_insts $inst
        set box [$inst getBBox]
        set inset 0.6
        set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $units + $inset}] \
            [expr {double([$box yMin]) / $units + $inset}] [expr {double([$box xMax]) / $units - $inset}] \
            [expr {double([$box yMax]) / $units - $inset}]] -layer M6 -adjustment 1.0
    }
    if {[llength $::tile_grt_insts] != 8} { error "[llength $::tile_grt_insts] tiles swapped to the routing abstract, expected 8" }
    utl::info FLW 927 "Global routing sees the 8 tiles without their M6 obstruction, and M6 over them blocked."
    tile_edge_m7_blockages 2.0
}

# M7 AT THE TILES' SIDES
# M6 keeps its capacity in the 0.6 um strip inside each tile edge, so the global router let M7 wires over a tile's west
# or east edge drop to the cells beside it within the global-route cell that straddles the edge. The detailed router then
# took the M7 track inside the tile, and its via stack down to M2 stood 0.25 to 0.9 um inside the tile: 74 of the 75
# router violations of the regions pass, and its LVS short. M7 is blocked along both sides of each tile, in the
# database, so that the global and the detailed router both bring such wires down outside the tile. A strip of 0.6 um
# (the strips pass) was too narrow: the detailed router took the M7 tracks just past it, up to 0.94 um inside the tile,
# and left 72 violations of the same kind. The strips are 2 um wide, 62 of the 953 M7 tracks over a tile; on the
# regions pass 15 nets had M7 wiring that close to a tile's side. North-south wires over a tile keep the tracks between.
proc tile_edge_m7_blockages {inset} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M7]
    set strip [expr {round($inset * [$block getDbUnitsPerMicron])}]
    # A routed database (the hold ECO) has them already.
    set present {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} { lappend present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set count 0
    foreach inst $::tile_grt_insts {
        set box [$inst getBBox]
        foreach rect [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]] \
                           [list [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]] {
            if {$rect ni $present} { odb::dbObstruction_create $block $layer {*}$rect }
            incr count
        }
    }
    if {$count != 16} { error "$count M7 blockages at the tiles' sides, expected 16" }
    utl::info FLW 929 "M7 blocked over $inset um inside the west and east edges of the 8 tiles ($count blockages)."
}

proc tile_grt_restore {} {
    foreach inst $::tile_grt_insts {
        if {![$inst swapMaster $::tile_own_master]} { error "cannot swap [$inst getName] back to vue_tile" }
    }
    odb::dbLib_destroy [$::tile_grt_master getLib]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "vue_tile_grt"} { error "[$inst getName] kept the routing abstract" }
    }
    if {[[ord::get_db] findMaster vue_tile_grt] ne "NULL"} { error "the routing abstract is still in the database" }
    utl::info FLW 928 "The 8 tiles have their own abstract again."
}
