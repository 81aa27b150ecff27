source $::env(PROJECT_DIR)/flow/lib/scan.tcl

set block [ord::get_db_block]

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

# CHAIN ENDS
# Every chain, the tiles' too, ends on a flop of its own beside its scan_out port, so that no tile pin or distant
# register drives a top port in either mode. The flop samples the chain's last output on D as well as on SI, so it
# holds no functional state.
set units [$block getDbUnitsPerMicron]
set end_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set enable_net [port_net $block scan_en]
# The port keeps its own net, which for a tile's chain carries the port's name, and the chain's last output moves to a
# net of its own. A net left with the port's name but without the port made the netlist drive scan_out from 33 places.
# The sign-off's port-buffer rule failed on the 36 ports while the end flops drove them directly.
for {set chain 0} {$chain < 36} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_side [$bterm getNet]
    set last_net [odb::dbNet_create $block "scan_chain_end_$chain"]
    foreach iterm [$port_side getITerms] {
        $iterm disconnect
        $iterm connect $last_net
    }
    set clock_net [port_net $block [expr {$chain == 35 ? "fabric_clk" : "core_clk"}]]
    set flop [odb::dbInst_create $block $end_master "scan_out_stage_$chain"]
    [$flop findITerm D] connect $last_net
    [$flop findITerm SI] connect $last_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
    # The flop drives its port through a buffer of its own, as every other output port is driven.
    set flop_net [odb::dbNet_create $block "scan_out_stage_${chain}_q"]
    [$flop findITerm QN] connect $flop_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $flop_net
    [$buffer findITerm Y] connect $port_side

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$end_master getWidth] / 2}]
    set y [expr {[[$block getCoreArea] yMax] - 2 * $units}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    $buffer setLocation [expr {$x + [$end_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 923 "Scan chains 0 to 35 end on a flop beside their scan_out ports."

# SPINE REGISTERS
# spine_place.tcl fixed them for global placement. Resizing and legalization may now move them a little.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
estimate_parasitics -placement
