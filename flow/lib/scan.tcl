# FLOP SWAP

# Scan twin of a plain flop master, or "" where there is none: DFFHQNx1_ASAP7_75t_L gives SDFHx1_ASAP7_75t_L.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx(\d)_(.*)$} $master_name -> edge drive suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_${suffix}"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "No port named $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin under the same name, with SE on enable_port and SI open until stitching.
# The swap is done in odb because the kit's scan_replace fails.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  set area_before 0
  set area_after 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 910 [format "Swapped %d flops to scan flops, %.1f um2 to %.1f um2." $swapped \
    [expr {double($area_before) / $dbu / $dbu}] [expr {double($area_after) / $dbu / $dbu}]]
  return $swapped
}

# CHAIN STITCH

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops ordered as a U in a band: eastward through its lower half and back westward through its upper half,
# in columns of column_width that alternate their vertical sense, so the chain starts and ends at the west edge.
proc band_order {flops column_width} {
  set records {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend records [list $inst $x $y]
  }
  set by_y [lsort -integer -index 2 $records]
  set half [expr {[llength $by_y] / 2}]
  set ordered {}
  foreach part [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] direction {east west} {
    set keyed {}
    foreach record $part {
      lassign $record inst x y
      set column [expr {$x / $column_width}]
      set vertical [expr {($column % 2 == 0) ? $y : -$y}]
      if {$direction eq "west"} {
        set column [expr {-$column}]
        set vertical [expr {-$vertical}]
      }
      lappend keyed [list $inst $column $vertical]
    }
    foreach record [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $record 0]
    }
  }
  return $ordered
}

# Net that an input port reaches through the port buffer that buffer_ports may have added, or the port's own net.
proc input_port_net {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Moves a tie cell's load to net, and removes the tie cell once it drives nothing.
proc move_tied_load {load net} {
  set old [$load getNet]
  $load disconnect
  $load connect $net
  if {$old eq "NULL" || [$old getITermCount] + [$old getBTermCount] > 1} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
  }
}

# Drives an output port from net: through its port buffer if there is one, else directly.
# The RTL ties scan_out low, so the tie is dropped.
proc drive_output_port {block name net} {
  set bterm [$block findBTerm $name]
  set port_side [$bterm getNet]
  foreach iterm [$port_side getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      move_tied_load [$inst findITerm A] $net
      return
    }
  }
  foreach iterm [$port_side getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $bterm disconnect
  if {[$port_side getITermCount] + [$port_side getBTermCount] == 0} {
    odb::dbNet_destroy $port_side
  }
  $bterm connect $net
}

# Stitches every scan flop into chains scan_in[c] to scan_out[c], one horizontal band of equal flop count each,
# with chain 0 at the top. No chain ends on a flop whose name matches one of avoid_end (a synchronizer's first stage).
proc scan_stitch {in_prefix out_prefix chains column_width {avoid_end {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  set records {}
  foreach inst $flops {
    lappend records [list $inst [lindex [inst_center $inst] 1]]
  }
  set by_height [lsort -integer -decreasing -index 1 $records]
  set total [llength $by_height]
  set width [expr {int($column_width * $dbu)}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band {}
    foreach record [lrange $by_height $first $last] {
      lappend band [lindex $record 0]
    }
    set order [band_order $band $width]

    # keep the chain end off a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [matches_any [[lindex $order $end] getName] $avoid_end]} {
      incr end -1
    }
    if {$end != [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [concat [lreplace $order $end $end] [list $moved]]
    }

    set previous [input_port_net $block "${in_prefix}\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        $qn connect $previous
      }
    }

    drive_output_port $block "${out_prefix}\[$chain\]" $previous
    utl::info FLW 912 "Scan chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
