read_db $::env(ODB)
source $::env(TARGETS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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

proc um {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

# odb keeps the escapes of hierarchical names.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc centre_y {box} {
    return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc level {layer_name} {
    upvar #0 tech tech
    return [[$tech findLayer $layer_name] getRoutingLevel]
}

# TILES
set tile_rule [dict get $targets tiles]
set channel [dict get $tile_rule channel]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $tile_rule master]} {
        dict set tiles [plain [$inst getName]] $inst
    }
}
set unfixed {}
foreach inst [dict values $tiles] {
    if {![$inst isFixed]} { lappend unfixed [plain [$inst getName]] }
}
verdict "tile count" [expr {[dict size $tiles] == [dict get $tile_rule count] && ![llength $unfixed]}] \
    "[dict size $tiles] fixed [dict get $tile_rule master], target [dict get $tile_rule count], unfixed [lrange $unfixed 0 3]"

set rows {}
foreach inst [dict values $tiles] {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
set per_row [expr {[dict get $tile_rule count] / [dict get $tile_rule rows]}]
set row_sizes [lmap key $row_keys {llength [dict get $rows $key]}]
verdict "tile rows" [expr {[llength $row_keys] == [dict get $tile_rule rows] && [lsort -unique $row_sizes] eq $per_row}] \
    "[llength $row_keys] rows of [join $row_sizes /] at y [join [lmap key $row_keys {format %.3f [um $key]}] /]"

proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# SPINES
# Pairs are taken west to east in each row. The left tile is MY, so both west edges face the spine between them.
set sorted_rows {}
foreach key $row_keys {
    lappend sorted_rows [lsort -command by_x [dict get $rows $key]]
}
foreach row $sorted_rows {
    foreach {left right} $row {
        if {$right eq ""} break
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        set ok [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && $gap > 0 && $gap <= $channel}]
        verdict "spine [plain [$left getName]] [plain [$right getName]]" $ok \
            [format "%.3f um wide, at most %.1f, orientations %s %s" $gap $channel [$left getOrient] [$right getOrient]]
    }
}

# SPINE POSITIONS
# Tile t hangs on distributor spine t / 4 at position t % 4. Spine s runs down pair s (west to east), positions 0 and
# 1 in the row next to the north band and 2 and 3 in the south row, the even position on the west side. A tile
# elsewhere sends its spine's lane data through the other spine's channel or the row channel.
set spine_tiles [dict get $tile_rule spine_tiles]
set misplaced {}
set row_count [llength $sorted_rows]
for {set row 0} {$row < $row_count} {incr row} {
    set column 0
    foreach inst [lindex $sorted_rows $row] {
        if {![regexp {g_tile\[(\d+)\]} [plain [$inst getName]] -> tile]} {
            lappend misplaced [plain [$inst getName]]
            incr column
            continue
        }
        set position [expr {$tile % $spine_tiles}]
        set want_pair [expr {$tile / $spine_tiles}]
        set want_row [expr {$position < 2 ? $row_count - 1 : 0}]
        set want_column [expr {2 * $want_pair + $position % 2}]
        if {$row != $want_row || $column != $want_column} {
            lappend misplaced "g_tile\[$tile\] at row $row column $column"
        }
        incr column
    }
}
verdict "spine positions" [expr {[llength $row_keys] == 2 && ![llength $misplaced]}] \
    "[dict get $tile_rule count] tiles, [llength $misplaced] off their spine position [lrange $misplaced 0 3]"

# SPINE REGISTERS
# Every register of spine s stands in the channel between tiles 4s and 4s+1, from the foot of the south row to the
# top of the north row, beside the tile pins that it drives.
set tile_by_index {}
dict for {name inst} $tiles {
    if {[regexp {g_tile\[(\d+)\]} $name -> tile]} { dict set tile_by_index $tile [$inst getBBox] }
}
set spine_count 0
set outside {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^u_distributor\.g_spine\[(\d)\]\.u_spine\.} $name -> spine]} continue
    if {[$inst findITerm SI] eq "NULL"} continue
    incr spine_count
    set keys [list [expr {4 * $spine}] [expr {4 * $spine + 1}] [expr {4 * $spine + 2}]]
    if {![dict exists $tile_by_index [lindex $keys 0]] || ![dict exists $tile_by_index [lindex $keys 1]] ||
        ![dict exists $tile_by_index [lindex $keys 2]]} {
        lappend outside $name
        continue
    }
    lassign [lmap key $keys {dict get $tile_by_index $key}] north_left north_right south_left
    set box [$inst getBBox]
    if {[$box xMin] < [$north_left xMax] || [$box xMax] > [$north_right xMin] ||
        [$box yMin] < [$south_left yMin] || [$box yMax] > [$north_left yMax]} {
        lappend outside [format "%s at (%.1f, %.1f)" $name [um [$box xMin]] [um [$box yMin]]]
    }
}
verdict "spine registers" [expr {$spine_count > 0 && ![llength $outside]}] \
    "$spine_count spine registers, [llength $outside] outside their channel [lrange $outside 0 2]"

# ROW CHANNEL
if {[llength $sorted_rows] >= 2} {
    set widths {}
    set misaligned 0
    foreach lower [lindex $sorted_rows 0] upper [lindex $sorted_rows 1] {
        if {$lower eq "" || $upper eq ""} { incr misaligned; continue }
        if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} { incr misaligned }
        lappend widths [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    }
    set narrowest [tcl::mathfunc::min {*}$widths]
    set widest [tcl::mathfunc::max {*}$widths]
    verdict "row channel" [expr {$narrowest > 0 && $widest <= $channel && $misaligned == 0}] \
        [format "%.3f to %.3f um wide, at most %.1f, %d tiles out of column" $narrowest $widest $channel $misaligned]
}

# PLAIN CHANNELS
# No macro may stand in a spine or in the row channel.
set channels {}
foreach row $sorted_rows {
    foreach {left right} $row {
        if {$right eq ""} break
        set left_box [$left getBBox]
        lappend channels [list [$left_box xMax] [$left_box yMin] [[$right getBBox] xMin] [$left_box yMax]]
    }
}
if {[llength $sorted_rows] >= 2} {
    foreach lower [lindex $sorted_rows 0] upper [lindex $sorted_rows 1] {
        if {$lower eq "" || $upper eq ""} continue
        set lower_box [$lower getBBox]
        lappend channels [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [[$upper getBBox] yMin]]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $channels {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [plain [$inst getName]]
        }
    }
}
verdict "plain channels" [expr {![llength $intruders]}] \
    "[llength $channels] channels, [llength $intruders] macros inside [lrange $intruders 0 3]"

# SRAM COLUMNS
# Each tile's SRAMs stand in one column, bank 0 at the south, with their pin edge facing the tile across the bank
# channel and their row-channel end flush with the tile.
set sram_rule [dict get $targets srams]
lassign [dict get $sram_rule bank_channel] channel_low channel_high
set flush [dict get $sram_rule flush]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $sram_rule master]} continue
    if {![regexp {^(.*)\.g_bank\[(\d+)\]} [plain [$inst getName]] -> owner bank]} continue
    dict set columns "$owner.u_tile" $bank $inst
}
set lower_row [lindex $row_keys 0]

proc signal_centre_x {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set sum [expr {$sum + [centre_x [$iterm getBBox]]}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0}]
}

dict for {name tile} $tiles {
    set tile_box [$tile getBBox]
    set problems {}
    if {![dict exists $columns $name] || [dict size [dict get $columns $name]] != [dict get $sram_rule banks]} {
        verdict "column $name" 0 "expected [dict get $sram_rule banks] SRAMs named after the tile"
        continue
    }
    set srams [lmap bank [lsort -integer [dict keys [dict get $columns $name]]] {dict get $columns $name $bank}]
    set column_x [lsort -unique [lmap sram $srams {[$sram getBBox] xMin}]]
    if {[llength $column_x] != 1} { lappend problems "not in one column" }
    set previous ""
    foreach sram $srams {
        if {$previous ne "" && [[$sram getBBox] yMin] <= [[$previous getBBox] yMin]} { lappend problems "banks out of order" }
        set previous $sram
    }
    set sram_box [[lindex $srams 0] getBBox]
    set east [expr {[centre_x $sram_box] > [centre_x $tile_box]}]
    set pins_west [expr {[signal_centre_x [lindex $srams 0]] < [centre_x $sram_box]}]
    if {$east != $pins_west} { lappend problems "pins face away from the tile" }
    set gap [um [expr {$east ? [$sram_box xMin] - [$tile_box xMax] : [$tile_box xMin] - [$sram_box xMax]}]]
    if {$gap < $channel_low || $gap > $channel_high} { lappend problems "bank channel outside $channel_low to $channel_high um" }
    if {[$tile_box yMin] == $lower_row} {
        set offset [um [expr {[[[lindex $srams end] getBBox] yMax] - [$tile_box yMax]}]]
    } else {
        set offset [um [expr {[$sram_box yMin] - [$tile_box yMin]}]]
    }
    if {abs($offset) > $flush} { lappend problems [format "%.3f um from the row channel edge" $offset] }
    verdict "column $name" [expr {![llength $problems]}] [format "%s of the tile, bank channel %.3f um, %.3f um from flush%s" \
        [expr {$east ? "east" : "west"}] $gap $offset [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
}

# BANK PINS
# The bank b pins of a tile must lie within the height of its SRAM b, on the tile edge that faces the column.
set bank_buses {bank_rd_en 1 bank_wr_en 1 bank_rd_addr 7 bank_wr_addr 7 bank_wr_mask 2 bank_rd_data 64 bank_wr_data 64}
dict for {name tile} $tiles {
    if {![dict exists $columns $name]} continue
    set tile_box [$tile getBBox]
    set ranges {}
    foreach iterm [$tile getITerms] {
        if {![regexp {^(\w+)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit] || ![dict exists $bank_buses $bus]} continue
        set bank [expr {$bit / [dict get $bank_buses $bus]}]
        set box [$iterm getBBox]
        dict lappend ranges $bank [$box yMin] [$box yMax] [centre_x $box]
    }
    set worst 0.0
    set details {}
    dict for {bank values} $ranges {
        set ys {}
        set xs {}
        foreach {low high x} $values { lappend ys $low $high; lappend xs $x }
        set sram_box [[dict get $columns $name $bank] getBBox]
        set below [um [expr {[$sram_box yMin] - [tcl::mathfunc::min {*}$ys]}]]
        set above [um [expr {[tcl::mathfunc::max {*}$ys] - [$sram_box yMax]}]]
        set off [expr {max(0.0, $below, $above)}]
        set facing_x [expr {[centre_x $sram_box] > [centre_x $tile_box] ? [$tile_box xMax] : [$tile_box xMin]}]
        set edge_miss [um [tcl::mathfunc::max {*}[lmap x $xs {expr {abs($x - $facing_x)}}]]]
        set worst [expr {max($worst, $off, $edge_miss > 1.0 ? $edge_miss : 0.0)}]
        lappend details [format "bank %d %.2f to %.2f um, SRAM %.2f to %.2f, %.2f um off%s" $bank \
            [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] [um [$sram_box yMin]] [um [$sram_box yMax]] $off \
            [expr {$edge_miss > 1.0 ? [format ", %.2f um from the facing edge" $edge_miss] : ""}]]
    }
    verdict "bank pins $name" [expr {[dict size $ranges] == [dict get $sram_rule banks] && $worst == 0.0}] [join $details "; "]
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers to the next SI pin or tile scan_in pin, and on from the
# flop's QN or the tile's scan_out pin, until it reaches a scan_out port.
proc chain_step {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[$net getId] in $seen} continue
        lappend seen [$net getId]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst] }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} { return [list tile $inst $bit] }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} { return [list port $bit] }
        }
    }
    return {}
}

# Clock port behind a clock pin, through buffers and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 40 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set chain_rule [dict get $targets top_chains]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend scan_flops [$inst getName]
    } elseif {[regexp {^DFF} $master]} {
        lappend plain_flops [plain [$inst getName]]
    }
}
set stray [lsearch -all -inline -not $plain_flops [dict get $chain_rule off_chain]]
verdict "scan flops" [expr {[llength $stray] == 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $stray] of them not synchronizer first stages [lrange $stray 0 3]"

set tile_chains [dict get $chain_rule tile_chains]
set chained 0
set last_flops {}
foreach chain [concat [dict get $chain_rule core] [dict get $chain_rule fabric]] {
    set clock [expr {$chain in [dict get $chain_rule fabric] ? "fabric_clk" : "core_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set step [chain_step [$port getNet]]
    set length 0
    set wrong_clock 0
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
        set inst [lindex $step 1]
        incr length
        if {[clock_root [$inst findITerm CLK]] ne $clock} { incr wrong_clock }
        set step [chain_step [[$inst findITerm QN] getNet]]
        dict set last_flops $chain $inst
    }
    incr chained $length
    set ending [expr {[lindex $step 0] eq "port" ? "scan_out\[[lindex $step 1]\]" : "no port"}]
    verdict "chain $chain" [expr {$ending eq "scan_out\[$chain\]" && $length > 0 && $wrong_clock == 0}] \
        "$length flops on $clock, $wrong_clock on another clock, ends at $ending"
}
set tile_faults {}
for {set chain 0} {$chain < [dict get $chain_rule tiles] * $tile_chains} {incr chain} {
    set step [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set tile [expr {$chain / $tile_chains}]
    set bit [expr {$chain % $tile_chains}]
    if {[lindex $step 0] ne "tile" || [lindex $step 2] != $bit
        || [plain [[lindex $step 1] getName]] ne "g_tile\[$tile\].u_tile"} {
        lappend tile_faults "scan_in\[$chain\]"
        continue
    }
    set next [chain_step [[[lindex $step 1] findITerm "scan_out\[$bit\]"] getNet]]
    while {[lindex $next 0] eq "flop"} {
        incr chained
        dict set last_flops $chain [lindex $next 1]
        set next [chain_step [[[lindex $next 1] findITerm QN] getNet]]
    }
    if {[lindex $next 0] ne "port" || [lindex $next 1] != $chain} { lappend tile_faults "scan_out\[$chain\]" }
}
verdict "tile chains" [expr {[llength $tile_faults] == 0}] \
    "[expr {[dict get $chain_rule tiles] * $tile_chains}] chains through the tiles, faults at [llength $tile_faults] ports [lrange $tile_faults 0 3]"
verdict "chain coverage" [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on the top's chains"

# CHAIN ENDS
# Every chain ends on a top flop within end_reach of its scan_out port, so that no tile pin or distant register drives
# the port.
set reach [dict get $chain_rule end_reach]
set far_ends {}
for {set chain 0} {$chain < [dict get $chain_rule tiles] * $tile_chains + 4} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {![dict exists $last_flops $chain] || $bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend far_ends "scan_out\[$chain\] (no end flop)"
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set flop_box [[dict get $last_flops $chain] getBBox]
    set distance [um [expr {abs([centre_x $pin_box] - [centre_x $flop_box]) + abs([centre_y $pin_box] - [centre_y $flop_box])}]]
    if {$distance > $reach} { lappend far_ends [format "scan_out\[%d\] %.1f um" $chain $distance] }
}
verdict "chain ends" [expr {![llength $far_ends]}] \
    "[llength $far_ends] chains end more than $reach um from their port [lrange $far_ends 0 3]"

# ROUTING LAYERS
set layer_rule [dict get $targets layers]
set signal_top [dict get $layer_rule signal_top]
set supply_only [dict get $layer_rule supply_only]
set setting ""
set stream [open [dict get $layer_rule config]]
foreach line [split [read $stream] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
}
close $stream
verdict "routing layer setting" [expr {$setting eq $signal_top}] "MAX_ROUTING_LAYER is '$setting', target $signal_top"

set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $signal_top]} { lappend above [$bterm getName] }
        }
    }
}
verdict "signal ports under $signal_top" [expr {![llength $above]}] "[llength $above] above [lrange $above 0 3]"

set tile_layer [dict get $tile_rule layer]
set macro_faults {}
set block_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend block_masters [$inst getMaster] }
}
foreach master [lsort -unique $block_masters] {
    set limit [expr {[$master getName] eq [dict get $tile_rule master] ? [level $tile_layer] : [level $signal_top]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                    lappend macro_faults "[$master getName]/[$mterm getName] [$layer getName]"
                }
            }
        }
    }
}
verdict "macro signal pins" [expr {![llength $macro_faults]}] \
    "tile pins at most $tile_layer, others at most $signal_top, [llength $macro_faults] above [lrange $macro_faults 0 3]"

# Routed signal wires are decoded shape by shape. Before routing there are none, so this passes by default.
set decoder [odb::dbWireDecoder]
set routed 0
set offenders {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set hit 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getName] in $supply_only || [$layer getRoutingLevel] > [level $signal_top]} { set hit 1; break }
    }
    if {$hit} { lappend offenders [plain [$net getName]] }
}
verdict "signal wires under $signal_top" [expr {![llength $offenders]}] \
    "$routed routed signal nets, [llength $offenders] on [join $supply_only /] or above $signal_top [lrange $offenders 0 3]"

set strap_nets {}
set foreign {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $supply_only} continue
            if {[$net getSigType] in {POWER GROUND}} {
                dict set strap_nets "[$net getName] [$layer getName]" 1
            } else {
                lappend foreign [plain [$net getName]]
            }
        }
    }
}
set missing {}
foreach net_name {VDD VSS} {
    foreach layer_name $supply_only {
        if {![dict exists $strap_nets "$net_name $layer_name"]} { lappend missing "$net_name $layer_name" }
    }
}
verdict "supply layers [join $supply_only /]" [expr {![llength $foreign] && ![llength $missing]}] \
    "straps of [join [lsort [dict keys $strap_nets]] {, }], missing [llength $missing], signal nets [llength [lsort -unique $foreign]]"

# BUMPS
# A bump is a supply pin whose shapes are all on the bump layer. Its pin covers the straps of its own net under the
# footprint, so in x it sits half a strap shift off its site, one way for VDD and the other for VSS. Each net is put
# on the lattice from its own westmost bump, and the site is the mean of the two.
set bump_rule [dict get $targets bumps]
set pitch [dict get $bump_rule pitch]
set bumps {}
set footprint 0.0
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        set layers [lsort -unique [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]]
        if {$layers ne [list [dict get $bump_rule layer]]} continue
        set box [$bpin getBBox]
        set width [um [expr {[$box xMax] - [$box xMin]}]]
        set height [um [expr {[$box yMax] - [$box yMin]}]]
        dict lappend bumps $net_name [list [um [centre_x $box]] [um [centre_y $box]]]
        set footprint [expr {max($footprint, $width, $height)}]
    }
}
if {[dict size $bumps] != 2} {
    verdict "bump array" 0 "bumps of [join [dict keys $bumps] { and }] only, on [dict get $bump_rule layer]"
} else {
    set west {}
    dict for {net_name points} $bumps {
        dict set west $net_name [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
    }
    set x0 [expr {([dict get $west VDD] + [dict get $west VSS]) / 2}]
    set shift [expr {abs([dict get $west VDD] - [dict get $west VSS]) / 2}]
    set y0 [tcl::mathfunc::min {*}[lmap point [concat {*}[dict values $bumps]] {lindex $point 1}]]
    set count 0
    set off_grid 0
    set sites {}
    set xs {}
    set ys {}
    dict for {net_name points} $bumps {
        foreach point $points {
            lassign $point x y
            incr count
            set x [expr {$x - [dict get $west $net_name] + $x0}]
            set column [expr {($x - $x0) / $pitch}]
            set row [expr {($y - $y0) / $pitch}]
            if {abs($column - round($column)) * $pitch > 0.01 || abs($row - round($row)) * $pitch > 0.01} {
                incr off_grid
                continue
            }
            dict lappend sites "[expr {round($column)}] [expr {round($row)}]" $net_name
            lappend xs $x
            lappend ys $y
        }
    }
    set columns_count [expr {round(([tcl::mathfunc::max {*}$xs] - $x0) / $pitch) + 1}]
    set rows_count [expr {round(([tcl::mathfunc::max {*}$ys] - $y0) / $pitch) + 1}]
    set doubled 0
    foreach nets [dict values $sites] {
        if {[llength $nets] > 1} { incr doubled }
    }
    set complete [expr {[dict size $sites] == $columns_count * $rows_count}]
    verdict "bump lattice" [expr {$off_grid == 0 && $doubled == 0 && $complete && $count == [dict get $bump_rule count] && $shift < $pitch / 4}] \
        [format "%d bumps, %d x %d sites at %.1f um, %d off the pitch, %d doubled, pins %.2f um off their sites, target %d" \
            $count $columns_count $rows_count $pitch $off_grid $doubled $shift [dict get $bump_rule count]]

    set wrong 0
    set first [expr {[dict exists $sites "0 0"] ? [lindex [dict get $sites "0 0"] 0] : ""}]
    dict for {site nets} $sites {
        lassign $site column row
        set expected [expr {($column + $row) % 2 == 0 ? $first : ($first eq "VDD" ? "VSS" : "VDD")}]
        if {[lindex $nets 0] ne $expected} { incr wrong }
    }
    verdict "bump alternation" [expr {$first ne "" && $wrong == 0}] "$wrong sites break the VDD and VSS checkerboard"

    set half [expr {$footprint / 2}]
    set margins [list [expr {$x0 - [um [$die xMin]]}] [expr {[um [$die xMax]] - [tcl::mathfunc::max {*}$xs]}] \
        [expr {$y0 - [um [$die yMin]]}] [expr {[um [$die yMax]] - [tcl::mathfunc::max {*}$ys]}]]
    set covered 1
    foreach margin $margins {
        if {$margin < $half || $margin - $pitch >= $half} { set covered 0 }
    }
    verdict "bump coverage" $covered [format "outer sites %s um from the west, east, south and north die edges, %.1f um footprint" \
        [join [lmap margin $margins {format %.2f $margin}] /] $footprint]
}

puts "check_extra: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
