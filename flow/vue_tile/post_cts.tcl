proc inst_center_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK TREE DRIVE
# The tree builder drives the leaf buffers from BUFx8, and those nets reach 71 ps of slew at SS against the kit's
# 60 ps. Every BUFx8 in the tree is sized up to BUFx12, which brings the worst clock pin to about 55 ps.
set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_L"} {
      $inst swapMaster $strong
    }
  }
}

# CLOCK PINS LEFT OPEN BY THE TREE BUILDER
# On the placement of this netlist the tree builder left the clock pin of one clock gate unconnected
# (g_queue[2].u_queue.g_slot[5].u_gate.u_icg), and its 48 registers lost their clock, which sign-off's structure,
# crossings, equivalence and gate-level checks all read. Every register and clock gate here takes core_clk, so a clock
# pin found open is put on the leaf net of the nearest sink on the tree, and each one is reported.
set block [ord::get_db_block]
set sinks {}
set open_clocks {}
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [$clk getNet]
  if {$net eq "NULL"} {
    lappend open_clocks $inst
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend sinks [list {*}[inst_center_xy $inst] $net]
  }
}
foreach inst $open_clocks {
  lassign [inst_center_xy $inst] x y
  set best ""
  foreach sink $sinks {
    lassign $sink sx sy net
    set distance [expr {double($sx - $x) * ($sx - $x) + double($sy - $y) * ($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 926 "No clock net on the tree for [$inst getName]." }
  [$inst findITerm CLK] connect $best
  utl::warn FLW 925 "Clock pin of [$inst getName] was left open by the tree builder; connected to leaf net [$best getName]."
}

# SCAN ORDER BY LEAF CLOCK
# The chains were stitched at placement without a tree, so neighbours often sat on different leaf buffers and every such
# link took hold buffers on SI. Each chain is re-ordered now, leaf cluster by leaf cluster, ahead of hold repair.
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source [file join $flow_lib scan.tcl]
source [file join $flow_lib scan_restitch.tcl]
scan_restitch_by_clock scan_in scan_out 4 5.0

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival, which exists only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
