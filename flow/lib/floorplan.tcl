# AREA

proc block_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "No master named $name."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Width of a die that is ratio times as tall as wide, with margin on every side, whose core holds area.
# It solves (W - 2m)(rW - 2m) = area for W and rounds up to grid.
proc die_width_for_core {area ratio margin grid} {
  set b [expr {2.0 * $margin * (1.0 + $ratio)}]
  set c [expr {4.0 * $margin * $margin - $area}]
  set width [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  return [snap_up $width $grid]
}

# STRAPS

# Intervals {low high} of a strap set along one axis, each widened by clearance, within span.
# pdngen puts the centre line of a set's first strap at the offset.
proc strap_intervals {offset pitch width spacing count span clearance} {
  set intervals {}
  for {set start $offset} {$start < $span} {set start [expr {$start + $pitch}]} {
    for {set k 0} {$k < $count} {incr k} {
      set centre [expr {$start + $k * ($width + $spacing)}]
      lappend intervals [list [expr {$centre - $width / 2 - $clearance}] [expr {$centre + $width / 2 + $clearance}]]
    }
  }
  return $intervals
}

proc inside_any {value intervals} {
  foreach interval $intervals {
    lassign $interval low high
    if {$value >= $low && $value <= $high} {
      return 1
    }
  }
  return 0
}

# PINS

# Track positions of a layer along the edge, in microns, between first and last.
proc edge_tracks {layer_name first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks {}
  foreach position $positions {
    set micron [expr {double($position) / $dbu}]
    if {$micron >= $first && $micron <= $last} {
      lappend tracks $micron
    }
  }
  return $tracks
}

# Places the named ports in the order given, spread evenly from first to last along one side (west, east, south, north).
# Pins cycle through layers. A track inside one of a layer's blocked intervals is skipped.
proc place_pin_row {ports side layers first last {blocked {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }

  foreach layer $layers {
    set free {}
    set intervals {}
    if {[dict exists $blocked $layer]} {
      set intervals [dict get $blocked $layer]
    }
    foreach track [edge_tracks $layer $first $last] {
      if {![inside_any $track $intervals]} {
        lappend free $track
      }
    }
    dict set free_tracks $layer $free
    dict set next_index $layer 0
  }

  set width_micron [expr {double([$die dx]) / $dbu}]
  set height_micron [expr {double([$die dy]) / $dbu}]
  set step [expr {($last - $first) / $count}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$first + ($index + 0.5) * $step}]
    set tracks [dict get $free_tracks $layer]
    set position [lsearch -sorted -real -bisect $tracks $target]
    set position [expr {max($position, [dict get $next_index $layer])}]
    if {$position >= [llength $tracks]} {
      utl::error FLW 902 "No free $layer track left for $port on the $side side."
    }
    set along [lindex $tracks $position]
    dict set next_index $layer [expr {$position + 1}]

    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $width_micron $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height_micron] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
