# CORE CLOCK TRUNK
# The tree builder's H-tree over the whole top was bent by the tiles, since clock wires cannot run horizontally over a
# tile. Its leaves were 115 ps apart on placement parasitics and 250 ps once routed, and the BUFx2 chains that then
# balanced them at SS did not hold at FF. The trunk is therefore placed here, in the bands and channels, and the tree
# builder only builds below its taps (CTS_ARGS lists the tap nets). Every tap is eight BUFx12 stages from the port,
# on segments of at most about 100 um. The plan derives the delays.
#
#   root at the port, two stages down the middle strip, centre of the row channel
#   each half: a stage along the row channel, the hub at the spine, and three column nodes
#     (outer strip, spine, inner middle strip) along the row channel
#   each column node: a tap in the north row and one in the south row
#   SRAM columns: a column buffer from the column node, then one buffer beside each SRAM
#   tile pins: a branch from the root along the north band and down the top of each spine channel, then a buffer
#     beside the north row's pins, and a stage to the row channel and a buffer beside the south row's pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::trunk_block $block

proc trunk_buffer {name x y input_net {output_name ""}} {
    set buffer [odb::dbInst_create $::trunk_block $::trunk_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    if {$output_name eq ""} { set output_name "${name}_net" }
    set output [odb::dbNet_create $::trunk_block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# GEOMETRY
set tile_boxes {}
set sram_columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {$master eq "vue_tile"} {
        dict set tile_boxes [lindex $numbers 0] [$inst getBBox]
    } elseif {$master eq "fakeregfile_128x64"} {
        dict lappend sram_columns [lindex $numbers 0] $inst
    }
}
if {[dict size $tile_boxes] != 8 || [dict size $sram_columns] != 8} {
    utl::error FLW 950 "clock_trunk.tcl: expected 8 tiles and 8 SRAM columns"
}
proc tile_box {index} { return [dict get $::trunk_tiles $index] }
set ::trunk_tiles $tile_boxes

proc column_span {srams} {
    set boxes [lmap sram $srams {$sram getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]]
}

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set row_y [expr {([[tile_box 0] yMin] + [[tile_box 2] yMax]) / 2}]
set north_y [expr {([[tile_box 0] yMin] + [[tile_box 0] yMax]) / 2}]
set south_y [expr {([[tile_box 2] yMin] + [[tile_box 2] yMax]) / 2}]
set spine_x [list [expr {([[tile_box 0] xMax] + [[tile_box 1] xMin]) / 2}] \
    [expr {([[tile_box 4] xMax] + [[tile_box 5] xMin]) / 2}]]
set column_x [list \
    [expr {([$core xMin] + [lindex [column_span [dict get $sram_columns 0]] 0]) / 2}] \
    [lindex $spine_x 0] \
    [expr {([lindex [column_span [dict get $sram_columns 1]] 1] + $centre_x) / 2}] \
    [expr {($centre_x + [lindex [column_span [dict get $sram_columns 4]] 0]) / 2}] \
    [lindex $spine_x 1] \
    [expr {([lindex [column_span [dict get $sram_columns 5]] 1] + [$core xMax]) / 2}]]
set column_names {west_outer west_spine west_inner east_inner east_spine east_outer}

# Region of a sink: the column between the tile centres that bound it, and the row.
set bounds [list [expr {([[tile_box 0] xMin] + [[tile_box 0] xMax]) / 2}] \
    [expr {([[tile_box 1] xMin] + [[tile_box 1] xMax]) / 2}] $centre_x \
    [expr {([[tile_box 4] xMin] + [[tile_box 4] xMax]) / 2}] \
    [expr {([[tile_box 5] xMin] + [[tile_box 5] xMax]) / 2}]]

# SINKS
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set registers {}
set tile_pins {}
set sram_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "vue_tile"} {
        dict set tile_pins [lindex [regexp -all -inline {\d+} [$inst getName]] 0] $iterm
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend sram_pins $iterm
    } else {
        lappend registers $iterm
    }
}
if {[dict size $tile_pins] != 8 || [llength $sram_pins] != 64} {
    utl::error FLW 951 "clock_trunk.tcl: expected 8 tile and 64 SRAM clock pins on core_clk, found\
        [dict size $tile_pins] and [llength $sram_pins]"
}

# TRUNK
set port_box [$port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 3 * $units}]
set root [trunk_buffer clktrunk_root $root_x $root_y $port_net]
set net $root
foreach step {1 2} {
    set net [trunk_buffer clktrunk_down_$step $centre_x [expr {$root_y + ($row_y - $root_y) * $step / 3}] $net]
}
set centre [trunk_buffer clktrunk_centre $centre_x $row_y $net]

set taps {}
set column_nodes {}
foreach half {0 1} side {west east} {
    set hub_x [lindex $spine_x $half]
    set half_net [trunk_buffer clktrunk_${side}_row [expr {($centre_x + $hub_x) / 2}] $row_y $centre]
    set hub [trunk_buffer clktrunk_${side}_hub $hub_x [expr {$row_y + $units}] $half_net]
    foreach column [lrange {0 1 2 3 4 5} [expr {3 * $half}] [expr {3 * $half + 2}]] {
        set name [lindex $column_names $column]
        set x [lindex $column_x $column]
        set node [trunk_buffer clktrunk_${name} $x [expr {$row_y - $units}] $hub]
        dict set column_nodes $column $node
        foreach row {north south} y [list $north_y $south_y] {
            trunk_buffer clktap_${name}_$row $x $y $node clk_tap_${name}_$row
            dict set taps "$column $row" clk_tap_${name}_$row
        }
    }
}

# REGISTERS TO THE TAPS
set counts {}
foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    set column 0
    foreach bound $bounds {
        if {$x >= $bound} { incr column }
    }
    set row [expr {$y >= $row_y ? "north" : "south"}]
    set tap_net [$block findNet [dict get $taps "$column $row"]]
    move_pin $iterm $tap_net
    dict incr counts [dict get $taps "$column $row"]
}
dict for {tap count} $counts {
    puts "clock_trunk.tcl: $tap $count sinks"
}

# SRAM COLUMNS
# The SRAM clock pins must run about 100 ps ahead of the registers. Each column takes two stages after its column
# node, against the tap and the tree builder's levels on the register side.
dict for {tile srams} $sram_columns {
    set column [lindex {0 2 0 2 3 5 3 5} $tile]
    lassign [column_span $srams] x_min x_max
    set tile_box [tile_box $tile]
    set x [expr {[$tile_box xMin] > $x_max ? $x_max + 3 * $units : $x_min - 5 * $units}]
    set y [expr {[$tile_box yMin] + ([$tile_box yMax] - [$tile_box yMin]) / 2}]
    set column_net [trunk_buffer clksram_$tile $x $y [dict get $column_nodes $column]]
    foreach sram $srams {
        set bank [lindex [regexp -all -inline {\d+} [$sram getName]] 1]
        set pin_y [lmap pin {rclk wclk} {
            set box [[$sram findITerm $pin] getBBox]
            expr {([$box yMin] + [$box yMax]) / 2}
        }]
        set leaf [trunk_buffer clksram_${tile}_bank$bank $x [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}] $column_net]
        foreach pin {rclk wclk} {
            move_pin [$sram findITerm $pin] $leaf
        }
    }
}

# TILE PINS
# The tile's registers lie its insertion delay (about 214 ps at SS, 125 ps at FF) after its pin, so the pins are fed
# from the root by a branch of their own for each spine: along the north band to the spine (band), one stage down the
# top of the spine channel (spine), and there it splits. The north buffer stands beside the north row's two pins; the
# row buffer in the row channel feeds the south buffer beside the south row's two pins. The north pins are so reached
# without crossing the foot of the north row, the spine channel's fullest part, and the south pins cross it once. On
# the trunk pass the branch ran down to the row channel and back up to the north pins, crossing that foot twice; its
# routed nets then went round over M7 up to the north band, and tiles 4 and 5 were 117 ps late at SS. Each row's branch
# is balanced on its own after the tree (post_cts.tcl pads the north and the row buffer).
foreach half {0 1} side {west east} {
    set x [lindex $spine_x $half]
    set north_tiles [list [expr {4 * $half}] [expr {4 * $half + 1}]]
    set south_tiles [list [expr {4 * $half + 2}] [expr {4 * $half + 3}]]
    set pin_y {}
    foreach row {north south} tiles [list $north_tiles $south_tiles] {
        set heights [lmap tile $tiles {lindex [[dict get $tile_pins $tile] getAvgXY] 2}]
        dict set pin_y $row [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]
    }
    set band [trunk_buffer clktile_${side}_band $x $root_y $root]
    set spine [trunk_buffer clktile_${side}_spine $x [expr {($root_y + [dict get $pin_y north]) / 2}] $band]
    set north_net [trunk_buffer clktile_${side}_north $x [dict get $pin_y north] $spine]
    set row [trunk_buffer clktile_${side}_row $x [expr {$row_y + 2 * $units}] $spine]
    set south_net [trunk_buffer clktile_${side}_south $x [dict get $pin_y south] $row]
    foreach tile $north_tiles { move_pin [dict get $tile_pins $tile] $north_net }
    foreach tile $south_tiles { move_pin [dict get $tile_pins $tile] $south_net }
}

# The port now drives the root alone.
set left [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {[$iterm getInst] getName}] clktrunk_root]
if {[llength $left]} {
    utl::error FLW 952 "clock_trunk.tcl: core_clk still drives [llength $left] pins besides the root, [lrange $left 0 2]"
}
utl::info FLW 953 "Core clock trunk: [dict size $taps] taps, [llength $registers] registers, 8 tile pins and 64 SRAM pins."
