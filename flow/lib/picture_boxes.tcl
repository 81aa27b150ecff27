read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_line {kind box} {
  upvar #0 dbu dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [box_line die $die]

# CELLS BY UNIT
# UNITS holds name patterns in order, and a cell takes the first one it matches.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || ![$inst isPlaced]} continue
  set group other
  foreach pattern $::env(UNITS) {
    if {[string match $pattern [$inst getName]]} {
      set group $pattern
      break
    }
  }
  puts $out [box_line "cell:$group" [$inst getBBox]]
}

# STRAPS AND PINS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M5 M6}} {
        puts $out [box_line "strap:$layer" $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
