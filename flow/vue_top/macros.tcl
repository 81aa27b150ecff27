set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc numbers_in {name} {
    return [regexp -all -inline {\d+} $name]
}

# INSTANCES
# Tile t comes from the first index in its name. An SRAM name carries tile and bank, or one index 4 * tile + bank.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set numbers [numbers_in [$inst getName]]
    if {$master eq "vue_tile"} {
        dict set tiles [lindex $numbers 0] $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {[llength $numbers] >= 2} {
            lassign [lrange $numbers end-1 end] tile bank
        } else {
            set tile [expr {[lindex $numbers 0] / 4}]
            set bank [expr {[lindex $numbers 0] % 4}]
        }
        dict set srams $tile $bank $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
    error "expected 8 vue_tile and 8 columns of fakeregfile_128x64, found [dict size $tiles] and [dict size $srams]"
}

# SIZES
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]
set sram_master [[dict get $srams 0 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $units}]
set sram_height [expr {double([$sram_master getHeight]) / $units}]
set sram_gap 1.0
set column_height [expr {4 * $sram_height + 3 * $sram_gap}]

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# COLUMNS
# West to east: strip, SRAMs, bank channel, tile MY, spine, tile, bank channel, SRAMs, strip, and the same again.
# The three vertex strips share what the die width leaves.
set bank_channel 10.0
set spine 12.0
set pair_width [expr {2 * ($sram_width + $bank_channel + $tile_width) + $spine}]
set strip [expr {($die_width - 2 * $pair_width) / 3}]
set site_width 0.054
set pair_x [list $strip [expr {$die_width - $strip - $pair_width}]]

# ROWS
# Tile origins sit on a 0.192 um grid so that their M4 and M6 pins land on the top's tracks.
set pin_grid 0.192
set south_band 20.0
set row_channel 12.0
set row_y [list [snap $south_band $pin_grid]]
lappend row_y [snap_down [expr {[lindex $row_y 0] + $tile_height + $row_channel}] $pin_grid]

# PLACEMENT
set placed 0
# Tile t hangs on distributor spine t / 4 at position t % 4 (vue_distributor, vue_spine). Spine s runs down pair s.
# Positions 0 and 1 take the spine's near register stage and sit in the row next to the north band, where the spine
# starts; positions 2 and 3 take its far stage in the south row. Position p is on side p % 2, the even side mirrored.
# So each spine's lane data stays in its own 12 um channel, and only the far stage's inputs pass the north row.
dict for {tile inst} $tiles {
    set pair [expr {$tile / 4}]
    set row [expr {$tile % 4 < 2 ? 1 : 0}]
    set mirrored [expr {$tile % 2 == 0}]
    set y [lindex $row_y $row]
    set left [snap [expr {[lindex $pair_x $pair] + $sram_width + $bank_channel}] $site_width]
    if {$mirrored} {
        set x $left
        set orient MY
        set sram_x [snap [expr {$x - $bank_channel - $sram_width}] $site_width]
    } else {
        # Rounded down, so that the spine never grows past its width on the site grid.
        set x [snap_down [expr {$left + $tile_width + $spine}] $site_width]
        set orient R0
        set sram_x [snap [expr {$x + $tile_width + $bank_channel}] $site_width]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    incr placed

    # The column is flush with the row channel and overhangs the tile towards the die edge.
    set column_y [expr {$row == 0 ? $y + $tile_height - $column_height : $y}]
    for {set bank 0} {$bank < 4} {incr bank} {
        set sram [dict get $srams $tile $bank]
        set sram_y [snap [expr {$column_y + $bank * ($sram_height + $sram_gap)}] 0.048]
        place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $orient
        $sram setPlacementStatus LOCKED
        incr placed
    }
}
puts "placed $placed macros: tiles [format %.3f $tile_width] x [format %.3f $tile_height] um,\
    vertex strips [format %.2f $strip] um, rows at $row_y"
