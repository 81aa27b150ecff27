read_db $::env(ODB)
source $::env(TARGETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

proc master_area_of {master} {
  upvar #0 dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
set die [$block getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {[dict exists $targets aspect]} {
  set wanted [dict get $targets aspect]
  verdict outline [expr {abs($ratio - $wanted) <= 0.005 * $wanted}] \
    [format "die %.2f x %.2f um, height over width %.3f, target %.3f" [microns [$die dx]] [microns [$die dy]] $ratio $wanted]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area_of $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area_of $master]}]
  }
}
if {[dict exists $targets utilization_pct]} {
  lassign [dict get $targets utilization_pct] low high
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of a %.0f um2 core, allowed %s to %s" $percent $core_area $low $high]
}

# PIN SIDES AND LAYERS
proc pin_side {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc matches_one {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[dict exists $targets pins]} {
  foreach rule [dict get $targets pins] {
    lassign $rule patterns side layers low high label
    if {$label eq ""} {
      set label [join $patterns]
    }
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![matches_one [$bterm getName] $patterns] || [$bterm getSigType] in {POWER GROUND}} continue
      incr count
      set box [$bterm getBBox]
      set along [expr {$side in {west east} ? [microns [$box yCenter]] : [microns [$box xCenter]]}]
      set bad [expr {[pin_side $bterm] ne $side}]
      foreach layer [pin_layers $bterm] {
        if {$layer ni $layers} { set bad 1 }
      }
      if {$low ne "" && ($along < $low || $along > $high)} { set bad 1 }
      if {$bad} { lappend wrong [$bterm getName] }
    }
    set where [expr {$low eq "" ? "" : [format " from %.2f to %.2f um" $low $high]}]
    verdict "pins $label" [expr {$count > 0 && [llength $wrong] == 0}] \
      "$count on the $side side on [join $layers /]$where, [llength $wrong] misplaced [lrange $wrong 0 4]"
  }
}

# SUPPLY PINS
if {[dict exists $targets supply_layer]} {
  set wanted [dict get $targets supply_layer]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set layers [expr {$bterm eq "NULL" ? {} : [pin_layers $bterm]}]
    verdict "supply $net_name" [expr {$layers eq [list $wanted]}] "pins on [join $layers /], target $wanted"
  }
}

# ROUTING LAYERS
if {[dict exists $targets top_layer]} {
  set wanted [dict get $targets top_layer]
  set config [dict get $targets config]
  set setting ""
  set file [open $config]
  foreach line [split [read $file] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
  }
  close $file
  verdict "routing layer setting" [expr {$setting eq $wanted}] "MAX_ROUTING_LAYER is '$setting' in [file tail $config], target $wanted"
  set limit [[[ord::get_db_tech] findLayer $wanted] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach layer [pin_layers $bterm] {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit} { lappend above [$bterm getName] }
    }
  }
  verdict "pins under $wanted" [expr {[llength $above] == 0}] "[llength $above] pins above $wanted [lrange $above 0 4]"
}

# MACROS AND KEEP-OUTS
if {[dict exists $targets macros]} {
  foreach rule [dict get $targets macros] {
    lassign $rule pattern orients
    set wrong {}
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      incr count
      if {[$inst getOrient] ni $orients || ![$inst isFixed]} { lappend wrong [$inst getName] }
    }
    verdict "macros $pattern" [expr {$count > 0 && [llength $wrong] == 0}] "$count fixed in [join $orients /], [llength $wrong] wrong [lrange $wrong 0 4]"
  }
}
if {[dict exists $targets keepouts]} {
  foreach box_microns [dict get $targets keepouts] {
    lassign $box_microns x0 y0 x1 y1
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1} {
        incr inside
      }
    }
    verdict "keep-out $box_microns" [expr {$inside == 0}] "$inside cells inside"
  }
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to each SI pin, and on from that flop's QN.
proc next_in_chain {net out_prefix visited} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst getName] ni $visited} {
      lappend visited [$inst getName]
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          set deeper [next_in_chain [$out getNet] $out_prefix $visited]
          if {[lindex $deeper 0] eq "flop"} { return $deeper }
          if {[lindex $deeper 0] eq "port"} { set found $deeper }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "${out_prefix}*" [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  return $found
}

if {[dict exists $targets chains]} {
  lassign [dict get $targets chains] in_prefix out_prefix count avoid_end
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![string match TAP* $name]} {
      incr plain_flops
    }
  }
  verdict "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"

  set lengths {}
  set seen 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "${in_prefix}\[$chain\]"]
    set length 0
    set ending ""
    set last ""
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set hop [next_in_chain [$bterm getNet] $out_prefix {}]
      while {[lindex $hop 0] eq "flop" && $length <= $scan_flops} {
        set last [lindex $hop 1]
        incr length
        set qn [$last findITerm QN]
        if {[$qn getNet] eq "NULL"} break
        set hop [next_in_chain [$qn getNet] $out_prefix {}]
      }
      if {[lindex $hop 0] eq "port"} { set ending [lindex $hop 1] }
    }
    set good [expr {$ending eq "${out_prefix}\[$chain\]" && $length > 0}]
    if {$good && $last ne "" && $avoid_end ne ""} {
      foreach pattern $avoid_end {
        if {[string match $pattern [$last getName]]} { set good 0 }
      }
    }
    verdict "chain $chain" $good "$length flops from ${in_prefix}\[$chain\] to '$ending'"
    lappend lengths $length
    incr seen $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict "chain coverage" [expr {$seen == $scan_flops && $longest - $shortest <= 1}] \
    "$seen of $scan_flops scan flops on chains of $shortest to $longest"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
