source $::env(PROJECT_DIR)/flow/lib/scan.tcl

set block [ord::get_db_block]

# SPINE STAGES IN THEIR CHANNELS
# The placer sees wire length only, and put spine 0's near stage in the middle strip, from where its nets had to go
# round tile 1, since horizontal top wiring cannot cross a tile. Each spine register, with the inverter or buffer on its
# QN, is moved into its spine's channel beside the tile pins that it drives, before repair and legalization.
proc spine_tile_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set units [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vue_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
        dict set tile_boxes $tile [$inst getBBox]
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_distributor\.g_spine\\\[(\d)\\\]\.u_spine\.(near|far)_} [$inst getName] -> spine stage]} continue
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} continue
    set followers [list $inst]
    set loads [spine_tile_loads [$qn getNet]]
    foreach iterm [[$qn getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} continue
        set master [[$load getMaster] getName]
        if {[regexp {^(INV|BUF)} $master]} {
            lappend followers $load
            set out [$load findITerm Y]
            if {[$out getNet] ne "NULL"} { lappend loads {*}[spine_tile_loads [$out getNet]] }
        }
    }
    set left [dict get $tile_boxes [expr {4 * $spine + ($stage eq "near" ? 0 : 2)}]]
    set right [dict get $tile_boxes [expr {4 * $spine + ($stage eq "near" ? 1 : 3)}]]
    set x [expr {([$left xMax] + [$right xMin]) / 2}]
    if {[llength $loads]} {
        set y 0
        foreach iterm $loads { lassign [$iterm getAvgXY] ok px py; set y [expr {$y + $py}] }
        set y [expr {$y / [llength $loads]}]
    } else {
        set y [expr {([$left yMin] + [$left yMax]) / 2}]
    }
    set y [expr {max([$left yMin], min([$left yMax] - $units, $y))}]
    set offset 0
    foreach cell $followers {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2 + $offset}] $y
        set offset [expr {$offset + $units / 4}]
    }
    incr moved
}
utl::info FLW 929 "Moved $moved spine registers and their output cells into their spine channels."

# Clock port behind a flop's clock pin, through buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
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

# Stitches flops into chains first .. first + count - 1 in horizontal bands of equal flop count, the highest band on
# the first chain, each band ordered as a U by band_order.
proc stitch_bands {block flops first count column_width} {
    set records {}
    foreach inst $flops {
        lappend records [list $inst [lindex [inst_center $inst] 1]]
    }
    set by_height [lsort -integer -decreasing -index 1 $records]
    set total [llength $by_height]
    set width [expr {int($column_width * [$block getDbUnitsPerMicron])}]
    for {set band 0} {$band < $count} {incr band} {
        set chain [expr {$first + $band}]
        set members {}
        foreach record [lrange $by_height [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
            lappend members [lindex $record 0]
        }
        set previous [input_port_net $block "scan_in\[$chain\]"]
        set order [band_order $members $width]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $qn connect $previous
            }
        }
        drive_output_port $block "scan_out\[$chain\]" $previous
        utl::info FLW 921 "Scan chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]."
    }
}

# FLOPS BY CLOCK
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    switch [clock_port $inst] {
        core_clk { lappend core_flops $inst }
        fabric_clk { lappend fabric_flops $inst }
        default { utl::error FLW 922 "Scan flop [$inst getName] has no clock port behind it." }
    }
}

# CHAINS
# Chains 0 to 31 belong to the tiles. The top's core flops fill chains 32 to 34 and its fabric flops chain 35.
stitch_bands $block $core_flops 32 3 10.0
stitch_bands $block $fabric_flops 35 1 10.0
estimate_parasitics -placement
