global sram_clock_pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_rc -clock -layer M5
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
# clock port: a chain of BUFx12 along the north band and down the bank channel, the last one beside the middle of the
# column driving its eight pins. A chain has at least one stage every 70 um, and more where the target asks for them.
# The delay is modelled as a fixed part plus a part for each stage, and both are fitted to the measured arrivals
# after each round.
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
    dict set ends $owner [list $x $y $entries $shortest]
}

set fixed 60.0
set per_stage 35.0
set chains {}
for {set round 1} {$round <= 4} {incr round} {
    dict for {owner chain} $chains {
        foreach inst $chain {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    set chains {}
    set chosen {}
    dict for {owner end} $ends {
        lassign $end x y entries shortest
        set stages [expr {max($shortest, int(round(($target - $fixed) / $per_stage)))}]
        set number [regsub -all {\D} $owner {}]
        set net $source
        set chain {}
        set index 0
        foreach point [chain_points $source_x $source_y $x $y $stages] {
            set net [add_buffer $block $buffer_master "clkbuf_sram_${number}_[incr index]" {*}$point $net]
            lappend chain [$block findInst "clkbuf_sram_${number}_$index"]
        }
        foreach entry $entries {
            set iterm [[lindex $entry 0] findITerm [lindex $entry 1]]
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
        set measured [arrival "[[lindex $first 0] getName]/[lindex $first 1]" core_clk]
        lappend points $stages $measured
        set worst [expr {max($worst, abs($measured - $target))}]
        puts [format "post_cts.tcl: round %d %s SRAM clock %.1f ps (target %.1f), %d stages" \
            $round $owner $measured $target $stages]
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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vue_tile"} continue
    puts [format "post_cts.tcl: %s clock pin %.1f ps" [$inst getName] [arrival "[$inst getName]/core_clk" core_clk]]
}

# LONG WIRES
# The tile's Liberty gives its pins no slew limit, so long wires into the tiles are repaired against the SDC's.
repair_design_helper

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
