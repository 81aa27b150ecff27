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
