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
