set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source [file join $flow_lib floorplan.tcl]
source [file join $flow_lib scan.tcl]

# POWER GRID
# Strap pairs every 3.6 um on M5 (75 tracks) and 3.264 um on M6 (51 tracks) keep the estimated static drop at 25 mW
# near 0.35%, inside the 0.4% share. The worst spot is a row of queue clock gates, which switch every cycle.
# The straps take 10% of the M5 tracks and 23% of M6, which leaves the crossbar M2, M4 and most of M6 for its
# west-east wiring, and the east pins stay on M4 between the M5 straps. The stock 5.4 um pitch drops about 0.6%.
array set ::tile_grid {
  m5_width 0.12  m5_spacing 0.072 m5_pitch 3.6
  m6_width 0.288 m6_spacing 0.096 m6_pitch 3.264
}

# Offset that centres whole strap pairs in a span, so no M5 strap crowds the east-edge pin escapes.
# pdngen takes the offset to the centre line of the first strap.
proc centred_strap_offset {span pitch width spacing} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($span - $pair) / $pitch)) + 1}]
  set offset [expr {($span - ($count - 1) * $pitch - $pair + $width) / 2.0}]
  return [expr {round($offset / 0.004) * 0.004}]
}

proc core_box_microns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

# SRAM WINDOWS
# Tile-frame y range {low high} that faces the signal pins of bank b's SRAM in both rows of the top, for a tile
# of the given height. It repeats the snapping of the top's macro placement, so keep the two in step.
array set ::sram_column {
  height 33.6  gap 1.0  pins_low 0.048  pins_high 31.560  grid 0.048
  row_grid 0.192  south_band 20.0  row_channel 12.0
}

proc sram_window {bank tile_height} {
  set grid $::sram_column(grid)
  set pitch [expr {$::sram_column(height) + $::sram_column(gap)}]
  set column [expr {4 * $::sram_column(height) + 3 * $::sram_column(gap)}]
  set south_y [expr {round($::sram_column(south_band) / $::sram_column(row_grid)) * $::sram_column(row_grid)}]
  set north_y [expr {floor(($south_y + $tile_height + $::sram_column(row_channel)) / $::sram_column(row_grid) + 1e-6) \
    * $::sram_column(row_grid)}]
  set offsets {}
  foreach {row_y column_y} [list $south_y [expr {$south_y + $tile_height - $column}] $north_y $north_y] {
    set sram_y [expr {round(($column_y + $bank * $pitch) / $grid) * $grid}]
    lappend offsets [expr {$sram_y - $row_y}]
  }
  set low [expr {[tcl::mathfunc::max {*}$offsets] + $::sram_column(pins_low)}]
  set high [expr {[tcl::mathfunc::min {*}$offsets] + $::sram_column(pins_high)}]
  return [list [expr {max($low, 0.0)}] [expr {min($high, $tile_height)}]]
}
