global sram_clock_pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# LEAF BALANCE
# The tree builder's H-tree left the south-west registers about 95 ps after the middle ones on placement parasitics
# and 250 ps after them once routed (first routed top), where the tiles stand in its way. Each early leaf buffer gets
# a chain of BUFx2 ahead of it, up to the latest leaf less 5 ps. This comes before the SDC is read again, since the
# port delays count from a register at the mean arrival and the balance moves the mean.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_balance.tcl
lassign [::leaf_balance::balance $block core_clk slow [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 5.0 \
    {detailed_placement; estimate_parasitics -placement}] mean_before mean_after spread_before spread_after added
utl::info FLW 931 [format "Leaf balance: mean %.1f to %.1f ps, leaf spread %.1f to %.1f ps, %d buffers." \
    $mean_before $mean_after $spread_before $spread_after $added]

# BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so the SDC is read again before repair.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Arrival (ps) of a clock at a pin at the slow corner, midway between early and late. Arrivals are brought up to date
# first, since the path iterator reads only what the timer has already propagated.
proc arrival {pin_name clock} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock slow]} { return "" }
    return [expr {[dict get $times $clock slow] * 1e12}]
}

# TARGET
# The tree balances the tile registers with the top's, through the insertion delay in the tile's Liberty, so the SRAM
# clock pins aim 100 ps ahead of the mean arrival at the top's registers.
set advance 100.0
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $advance}]
puts [format "post_cts.tcl: register tree mean %.1f ps, SRAM target %.1f ps" $register_mean $target]

# SRAM BRANCHES
# The tree's own nets in the north band are all later than the target, so each column gets its own branch from the
# clock port: a chain of BUFx12 along the north band and down the bank channel, ending beside the middle of the
# column. A chain has at least one stage every 70 um, and more where the target asks for them. The first round takes
# its stages from a delay model of a fixed part plus a part for each stage, fitted to the measured arrivals after each
# round. Later rounds move each column by its own miss.
set columns {}
foreach entry $sram_clock_pins {
    lassign $entry inst pin net_name
    regexp {^(.*)\.g_bank} [string map {\\ ""} [$inst getName]] -> owner
    dict lappend columns $owner $entry
}
set spacing [expr {70 * $units}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set source_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set source_y [expr {min([$port_box yMin], [[$block getCoreArea] yMax] - 3 * $units)}]

proc add_buffer {block master name x y input_net} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

# Stage places spread evenly along the band and then down the channel, the last one at the column.
proc chain_points {from_x from_y x y stages} {
    set along [expr {abs($x - $from_x)}]
    set length [expr {$along + abs($from_y - $y)}]
    set points {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set run [expr {$stage * $length / double($stages)}]
        if {$run <= $along} {
            lappend points [list [expr {$from_x + ($x > $from_x ? $run : -$run)}] $from_y]
        } else {
            lappend points [list $x [expr {$from_y + ($y > $from_y ? 1 : -1) * ($run - $along)}]]
        }
    }
    return $points
}

# One buffer at the port feeds the eight chains, so that the port's own driver sees a single load beside the root.
set source [add_buffer $block $buffer_master clkbuf_sram_source $source_x $source_y [$port getNet]]

set ends {}
dict for {owner entries} $columns {
    set boxes [lmap entry $entries {[lindex $entry 0] getBBox}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set tile [$block findInst "[string map {[ \\[ ] \\]} $owner].u_tile"]
    set x [expr {[[$tile getBBox] xMin] > $x_max ? $x_max + 3 * $units : $x_min - 5 * $units}]
    set y [expr {($y_min + $y_max) / 2}]
    set shortest [expr {max(1, int(ceil((abs($x - $source_x) + abs($source_y - $y)) / double($spacing))))}]

    # A column's eight clock pins take 200 fF. Driven from the chain's end they saw 380 ps of slew and 170 ps of wire
    # delay, which does not scale with the corner and left the SRAMs late at FF. Each SRAM gets a buffer of its own
    # beside its pins, and the chain drives those.
    set leaves {}
    foreach sram [lsort -unique [lmap entry $entries {lindex $entry 0}]] {
        lassign [regexp -all -inline {\d+} [$sram getName]] tile_index bank
        set name "clkbuf_sram_${tile_index}_bank${bank}"
        set leaf [odb::dbInst_create $block $buffer_master $name]
        set pin_y [lmap pin {rclk wclk} {
            set box [[$sram findITerm $pin] getBBox]
            expr {([$box yMin] + [$box yMax]) / 2}
        }]
        $leaf setLocation [expr {int($x)}] [expr {int(([lindex $pin_y 0] + [lindex $pin_y 1]) / 2)}]
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "${name}_net"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm Y] connect $leaf_net
        foreach pin {rclk wclk} {
            set iterm [$sram findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $leaf_net
        }
        lappend leaves [$leaf findITerm A]
    }
    dict set ends $owner [list $x $y $entries $shortest $leaves]
}

set fixed 60.0
set per_stage 35.0
set chains {}
set chosen {}
set measured {}
for {set round 1} {$round <= 4} {incr round} {
    dict for {owner chain} $chains {
        foreach inst $chain {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    set chains {}
    set previous_stages $chosen
    set chosen {}
    dict for {owner end} $ends {
        lassign $end x y entries shortest leaves
        set stages [expr {max($shortest, int(round(($target - $fixed) / $per_stage)))}]
        if {[dict exists $measured $owner]} {
            set change [expr {int(round(([dict get $measured $owner] - $target) / $per_stage))}]
            set stages [expr {max($shortest, [dict get $previous_stages $owner] - $change)}]
        }
        set number [regsub -all {\D} $owner {}]
        set net $source
        set chain {}
        set index 0
        foreach point [chain_points $source_x $source_y $x $y $stages] {
            set net [add_buffer $block $buffer_master "clkbuf_sram_${number}_[incr index]" {*}$point $net]
            lappend chain [$block findInst "clkbuf_sram_${number}_$index"]
        }
        foreach iterm $leaves {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
        dict set chains $owner $chain
        dict set chosen $owner $stages
    }
    global_connect
    estimate_parasitics -placement

    # Least squares over the columns, arrival against chain stages.
    set points {}
    set worst 0.0
    dict for {owner stages} $chosen {
        set first [lindex [dict get $ends $owner] 2 0]
        set time [arrival "[[lindex $first 0] getName]/[lindex $first 1]" core_clk]
        dict set measured $owner $time
        lappend points $stages $time
        set worst [expr {max($worst, abs($time - $target))}]
        puts [format "post_cts.tcl: round %d %s SRAM clock %.1f ps (target %.1f), %d stages" \
            $round $owner $time $target $stages]
    }
    if {$worst <= 20.0} break
    set count [expr {[llength $points] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    foreach {stages delay} $points {
        set sum_x [expr {$sum_x + $stages}]
        set sum_y [expr {$sum_y + $delay}]
        set sum_xx [expr {$sum_xx + $stages * $stages}]
        set sum_xy [expr {$sum_xy + $stages * $delay}]
    }
    set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
    if {$spread > 1.0} {
        set per_stage [expr {max(10.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
        set fixed [expr {($sum_y - $per_stage * $sum_x) / $count}]
    } else {
        set fixed [expr {$sum_y / $count - $per_stage * $sum_x / $count}]
    }
    puts [format "post_cts.tcl: branch model %.1f ps plus %.1f ps a stage" $fixed $per_stage]
}
detailed_placement
estimate_parasitics -placement
foreach owner [dict keys $ends] {
    set first [lindex [dict get $ends $owner] 2 0]
    puts [format "post_cts.tcl: %s SRAM clock %.1f ps after legalization" $owner \
        [arrival "[[lindex $first 0] getName]/[lindex $first 1]" core_clk]]
}

# TILE CLOCK PINS
# The macro tree drives four tiles from one buffer over long wires. Each tile pin gets a BUFx12 of its own in the spine
# beside it, so that the slew at the pin stays within the clock limit.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vue_tile"} continue
    set pin [$inst findITerm core_clk]
    set tree_net [$pin getNet]
    set pin_box [$pin getBBox]
    set tile_box [$inst getBBox]
    set outward [expr {[$inst getOrient] eq "MY" ? 2 * $units : -4 * $units}]
    set edge_x [expr {[$inst getOrient] eq "MY" ? [$tile_box xMax] : [$tile_box xMin]}]
    $pin disconnect
    set name "clkbuf_tile_[regsub -all {\D} [$inst getName] {}]"
    set net [add_buffer $block $buffer_master $name [expr {$edge_x + $outward}] [$pin_box yMin] $tree_net]
    $pin connect $net
}
global_connect
detailed_placement
estimate_parasitics -placement

# The tile's registers are clocked its insertion delay after its pin (the middle of the Liberty's early and late clock
# tree paths at the slow corner), so each tile pin aims that much before the mean arrival at the top's registers.
# A tile pin that is early gets a chain of BUFx2 ahead of its buffer; the leaf balance made every pin early.
set tile_target [expr {[mean_clock_arrival core_clk slow] - [::leaf_balance::tile_insertion $::env(TILE_SLOW_LIB)]}]
puts [format "post_cts.tcl: tile clock pins aim at %.1f ps (insertion %.1f ps)" $tile_target \
    [::leaf_balance::tile_insertion $::env(TILE_SLOW_LIB)]]
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vue_tile"} continue
    lappend tile_pins [list "[$inst getName]/core_clk" "clkbuf_tile_[regsub -all {\D} [$inst getName] {}]"]
}
set added [::leaf_balance::raise $block core_clk slow $tile_pins $tile_target [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    {detailed_placement; estimate_parasitics -placement}]
puts "post_cts.tcl: $added buffers ahead of the tile clock pins"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vue_tile"} continue
    puts [format "post_cts.tcl: %s clock pin %.1f ps" [$inst getName] [arrival "[$inst getName]/core_clk" core_clk]]
}

# SCAN ORDER BY LEAF CLOCK
# The top's chains were stitched by location before the tree existed. Each is ordered again so that neighbours share a
# leaf clock net, which keeps shift paths free of skew and of hold buffers. Repair has put buffers on some links, so a
# chain is followed through them, and those left driving nothing are removed afterwards.
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(PROJECT_DIR)/flow/lib/scan_restitch.tcl

# Next scan flop after net, through buffers.
proc next_scan_flop {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return ""
}

proc port_distance {block inst port_name} {
    set box [[$block findBTerm $port_name] getBBox]
    lassign [inst_center $inst] x y
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - [$box yMin])}]
}

set orders {}
set crossings {}
foreach chain {32 33 34 35} {
    set flops {}
    set inst [next_scan_flop [port_net $block "scan_in\[$chain\]"]]
    while {$inst ne "" && [llength $flops] < 10000} {
        lappend flops $inst
        set inst [next_scan_flop [[$inst findITerm QN] getNet]]
    }
    dict set orders $chain [leaf_order $flops [expr {10 * $units}]]
    dict set crossings $chain [leaf_crossings $flops]
}

# Chains 33 and 34 hold the south band, 250 um from the scan_out ports on the north edge, and their last flop missed
# the port budget in function by up to 80 ps. Each takes as its last flop the core flop of chain 32 nearest its port.
foreach chain {33 34} {
    set port_name "scan_out\[$chain\]"
    if {[port_distance $block [lindex [dict get $orders $chain] end] $port_name] < 60 * $units} continue
    set donor [dict get $orders 32]
    set best 1
    for {set index 1} {$index < [llength $donor] - 1} {incr index} {
        if {[port_distance $block [lindex $donor $index] $port_name] < [port_distance $block [lindex $donor $best] $port_name]} {
            set best $index
        }
    }
    dict lappend orders $chain [lindex $donor $best]
    dict set orders 32 [lreplace $donor $best $best]
}

dict for {chain order} $orders {
    set previous [input_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_output_port $block "scan_out\[$chain\]" $previous
    utl::info FLW 923 "Scan chain $chain: [llength $order] flops, [dict get $crossings $chain] links across leaf nets before and [leaf_crossings $order] after."
}

set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set swept 1
    }
}
utl::info FLW 924 "Removed $removed buffers left without loads by the new chain order."
estimate_parasitics -placement

# SCAN OUTPUT BUFFERS
# The RTL ties scan_out[32] to scan_out[35] low, so port buffering skipped them, and the new chain ends lie far from
# the ports. Each port gets a buffer beside it unless a buffer already drives it from within 10 um.
foreach chain {32 33 34 35} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {min([$box yMin], [[$block getCoreArea] yMax]) / double($units) - 2.0}]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x / double($units) - $x) + abs($driver_y / double($units) - $y) < 10.0} continue
    }
    # The port keeps its own net, so that the netlist needs no assignment to the port.
    set port_net [$port getNet]
    set chain_net [odb::dbNet_create $block "scan_out_${chain}_chain"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_${chain}_buffer"]
    $buffer setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
}
estimate_parasitics -placement

# LONG WIRES
# The tile's Liberty gives its pins no slew limit, so long wires into the tiles are repaired against the SDC's. The
# 20% margins cover the longer wires that global routing finds, since repair after global routing is skipped.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
