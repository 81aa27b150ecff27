# Scan input pin on net, or "" where the net feeds none.
proc net_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] findITerm SE] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Flops of one chain in shift order, traced from its scan input port through SI and QN.
proc chain_flops {block in_name} {
  set net [input_port_net $block $in_name]
  set flops {}
  set limit [llength [$block getInsts]]
  while {[llength $flops] < $limit} {
    set si [net_scan_load $net]
    if {$si eq ""} break
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  return $flops
}

proc clock_net_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Links of an ordered chain whose two flops hang on different clock nets.
proc leaf_crossings {flops} {
  set count 0
  set previous ""
  foreach inst $flops {
    set clock [clock_net_of $inst]
    if {$previous ne "" && $clock ne $previous} {
      incr count
    }
    set previous $clock
  }
  return $count
}

proc squared_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {double($ax - $bx) * ($ax - $bx) + double($ay - $by) * ($ay - $by)}]
}

# Chain order that visits the flops of one clock net together. Clusters follow the U of band_order by their mean
# position in it, and each cluster is walked nearest neighbour first from the point where the last one ended.
proc leaf_order {flops column_width} {
  set rank 0
  foreach inst [band_order $flops $column_width] {
    set clock [clock_net_of $inst]
    dict lappend members $clock $inst
    dict incr rank_sum $clock $rank
    incr rank
  }

  set clusters {}
  dict for {clock insts} $members {
    lappend clusters [list $clock [expr {double([dict get $rank_sum $clock]) / [llength $insts]}]]
  }

  set ordered {}
  set here ""
  foreach cluster [lsort -real -index 1 $clusters] {
    set left {}
    foreach inst [dict get $members [lindex $cluster 0]] {
      lappend left [list $inst [inst_center $inst]]
    }
    if {$here eq ""} {
      set here [lindex $left 0 1]
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance [squared_distance $here [lindex $left 0 1]]
      for {set i 1} {$i < [llength $left]} {incr i} {
        set distance [squared_distance $here [lindex $left $i 1]]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $left $best] inst here
      lappend ordered $inst
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Port buffer between the last flop of a chain and its scan_out port. The RTL ties scan_out low, so the port has no
# buffer of its own, and the last flop's QN would drive the port and its functional loads together.
proc buffer_scan_output {block name} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  # Brackets inside a name would read as a bus index in the netlist and the SPEF, so the new names use the bit alone.
  set stem [string map {[ _ ] {}} $name]
  set chain_net [odb::dbNet_create $block "${stem}_chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}_buffer"]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Re-orders every chain after the clock tree is built so that neighbours in a chain share a leaf clock net, which
# keeps the skew on shift paths near zero. Each chain keeps its flops and its ports.
proc scan_restitch_by_clock {in_prefix out_prefix chains column_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {int($column_width * $dbu)}]
  set crossings_before 0
  set crossings_after 0

  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_flops $block "${in_prefix}\[$chain\]"]
    if {[llength $flops] == 0} {
      utl::error FLW 913 "Scan chain $chain has no flop on ${in_prefix}\[$chain\]."
    }
    set order [leaf_order $flops $width]
    incr crossings_before [leaf_crossings $flops]
    incr crossings_after [leaf_crossings $order]

    set previous [input_port_net $block "${in_prefix}\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_output_port $block "${out_prefix}\[$chain\]" $previous
    buffer_scan_output $block "${out_prefix}\[$chain\]"
    utl::info FLW 914 "Scan chain $chain: [llength $order] flops restitched by clock net, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }
  utl::info FLW 915 "Chain links across clock nets: $crossings_before before, $crossings_after after."
}
