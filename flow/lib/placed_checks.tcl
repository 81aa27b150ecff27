read_db $::env(ODB)

set block [ord::get_db_block]
set failed 0

proc verdict {name ok detail} {
  upvar #0 failed failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# LEGAL PLACEMENT
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
verdict "every instance placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"

set legal [expr {![catch {check_placement -verbose} message]}]
verdict "legal placement" $legal [expr {$legal ? "check_placement is clean" : $message}]

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend off_grid [$inst getName]
  }
}
set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $first] getName]/[[lindex $macros $second] getName]"
    }
  }
}
if {[llength $macros] > 0} {
  verdict "macros inside the die" [expr {[llength $outside] == 0}] "[llength $macros] macros, [llength $outside] outside [lrange $outside 0 4]"
  verdict "macros on the grid" [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the manufacturing grid [lrange $off_grid 0 4]"
  verdict "macros apart" [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 4]"
}

# SUPPLY PINS
# Every supply pin of every instance must sit on a supply net, and each supply net must be one connected grid.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins connected" [expr {[llength $open_pins] == 0}] "[llength $open_pins] open [lrange $open_pins 0 4]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict "grid $net_name" 0 "no net $net_name"
    continue
  }
  set whole [expr {![catch {check_power_grid -net $net_name} result] && $result == 1}]
  verdict "grid $net_name" $whole [expr {$whole ? "every shape connected" : "check_power_grid: $result"}]
}

if {$failed > 0} {
  puts "PLACED CHECKS FAIL: $failed failed"
  exit 1
}
puts "PLACED CHECKS PASS"
