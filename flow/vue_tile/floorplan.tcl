source [file join [file dirname [info script]] setup.tcl]

# OUTLINE FROM THE NETLIST
# The core is sized so that the synthesized cells, the growth of every flop into its scan twin and the taps fill 58%
# of it, with the die twice as tall as wide. The outline was fixed at RTL freeze from the frozen netlist, and the
# sizing below only reports what the netlist in hand would need.
set utilization 0.58
set margin 0.54
set tap_distance 25.0

set cell_area [block_cell_area]
set scan_growth 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} continue
  set scan_growth [expr {$scan_growth + [master_area [$twin getName]] - [master_area [$master getName]]}]
  incr flops
}

# Taps follow from the outline, so two passes settle it.
set tap_area [master_area $::env(TAP_CELL_NAME)]
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set needed [expr {($cell_area + $scan_growth + $taps * $tap_area) / $utilization}]
  set die_width [die_width_for_core $needed 2.0 $margin 0.27]
  set die_height [expr {2.0 * $die_width}]
  set rows [expr {int(($die_height - 2 * $margin) / 0.27)}]
  set taps [expr {$rows * (2 + int(($die_width - 2 * $margin) / $tap_distance / 2.0 + 1))}]
}

set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set filled [expr {($cell_area + $scan_growth + $taps * $tap_area) / ($core_width * $core_height)}]
utl::info FLW 920 [format "Cells %.1f um2, scan growth of %d flops %.1f um2, about %d taps %.1f um2." \
  $cell_area $flops $scan_growth $taps [expr {$taps * $tap_area}]]
utl::info FLW 921 [format "Die %.2f x %.2f um, core %.2f x %.2f um, filled to %.1f%%." \
  $die_width $die_height $core_width $core_height [expr {100 * $filled}]]

# FROZEN OUTLINE
set frozen_width 61.02
set frozen_height 122.04
if {abs($die_width - $frozen_width) > 0.001} {
  utl::warn FLW 922 [format "This netlist would need a die %.2f um wide, the frozen outline is %.2f um." \
    $die_width $frozen_width]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $frozen_width $frozen_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$frozen_width - $margin}] [expr {$frozen_height - $margin}]]
