# CLOCK BALANCE ON THE ROUTED TOP
# The tree stage balances the taps and the four tile pairs by BUFx12 pad stages on estimated clock wires. On the regions
# and strips passes the estimates did not follow the extraction alike for the register trees and the tile branches: the
# routed tile registers came 24 to 74 ps after the register mean at SS, and the spine taps 12 to 49 ps after the others
# (run record "Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock
# wires"). Here the same pad stages are taken off or added on the routed top's extracted parasitics. A pad stage stands
# next to the buffer that it feeds, so its nets are a few microns long: a removed stage merges two such nets, and an
# added one splits one. Those nets are routed again with the ECO's other nets, and until then they are timed without
# wire.
#
# What taking stages off gains is measured on the extraction: the clock's arrival at the buffer's input less its arrival
# at the input of the farthest stage taken off, at each corner. A fixed stage delay (22.4 ps at SS, 13.5 ps at FF, from
# the tree stage's estimates) left tiles 6 and 7 19.0 ps early at SS on the next pass's second hold ECO, since the
# three stages taken off there had taken 25 to 33 ps more than three fixed stages. An added stage counts the mean
# measured delay of a stage in its own chain, or the fixed delay where the chain has no stage.
#
# Needs clock_report.tcl, the SPEF of both corners, and ::clock_tree_built. rebalance_clock returns the nets to route
# again.

set ::rebalance_stage [dict create slow 22.4 fast 13.5]
set ::rebalance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc rebalance_means {} {
    set means {}
    dict for {key values} [clock_report_groups] {
        lassign $key group corner
        dict set means $group $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $means
}

# {corner ps}: the core clock's arrival at a pin, at each corner loaded.
proc rebalance_arrival {pin_name} {
    set times [clock_report_pin $pin_name]
    if {![dict exists $times core_clk]} { error "clock_rebalance.tcl: no core_clk arrival at $pin_name" }
    set found {}
    dict for {corner seconds} [dict get $times core_clk] { dict set found $corner [expr {$seconds * 1e12}] }
    return $found
}

# {removed added}: removed is a list, for taking off 1, 2, ... stages, of {slow ps fast ps} measured on the
# extraction; added is {slow ps fast ps} for one added stage.
proc rebalance_delays {block buffer_name} {
    # Arrivals are read from the timing graph, which an edit leaves stale until the next timing update.
    sta::worst_slack_cmd max
    set pads [rebalance_pads $block $buffer_name]
    set at_buffer [rebalance_arrival "$buffer_name/A"]
    set removed {}
    foreach pad $pads {
        set at_pad [rebalance_arrival "[$pad getName]/A"]
        set delay {}
        foreach corner {slow fast} {
            dict set delay $corner [expr {[dict get $at_buffer $corner] - [dict get $at_pad $corner]}]
        }
        lappend removed $delay
    }
    if {[llength $removed]} {
        set added {}
        foreach corner {slow fast} {
            dict set added $corner [expr {[dict get [lindex $removed end] $corner] / double([llength $removed])}]
        }
    } else {
        set added $::rebalance_stage
    }
    return [list $removed $added]
}

# {corner ps}: how much earlier the buffer's loads see the clock with count stages (negative: taken off).
proc rebalance_shift {delays count} {
    lassign $delays removed added
    if {$count < 0} { return [lindex $removed [expr {-$count - 1}]] }
    return [dict create slow [expr {-$count * [dict get $added slow]}] fast [expr {-$count * [dict get $added fast]}]]
}

# Stage count (negative: stages taken off) that minimizes the larger of the misses at SS and FF, between all stages off
# but the farthest and 8 added. The farthest stage takes the long wire from the trunk, and its slow input slew: on the
# second hold ECO of the next pass, where the east row pair's last stage was taken off, its buffer took that slew and
# 16 ps more at SS, which the measured gain does not count.
proc rebalance_count {slow fast delays} {
    set best 0
    set best_error [expr {max(abs($slow), abs($fast))}]
    for {set count [expr {1 - [llength [lindex $delays 0]]}]} {$count <= 8} {incr count} {
        set gain [rebalance_shift $delays $count]
        set error [expr {max(abs($slow + [dict get $gain slow]), abs($fast + [dict get $gain fast]))}]
        if {$error < $best_error - 1e-9} { set best $count; set best_error $error }
    }
    return $best
}

# The pad stages in front of a buffer, nearest first.
proc rebalance_pads {block buffer_name} {
    set pads {}
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} { error "clock_rebalance.tcl: no buffer $buffer_name" }
    set net [[$buffer findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match "${buffer_name}_pad*" [$inst getName]]} break
        lappend pads $inst
        set net [[$inst findITerm A] getNet]
    }
    return $pads
}

# Takes off the count pad stages nearest the buffer. Returns the nets to route again.
proc rebalance_remove {block buffer_name count} {
    set nets {}
    set buffer [$block findInst $buffer_name]
    foreach pad [lrange [rebalance_pads $block $buffer_name] 0 [expr {$count - 1}]] {
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        odb::dbInst_destroy $pad
        foreach iterm $loads { $iterm disconnect; $iterm connect $input }
        odb::dbNet_destroy $output
        dict set nets [$input getName] $input
    }
    return $nets
}

# Adds count pad stages in front of the buffer, placed on it for legalization. Returns the nets to route again.
proc rebalance_add {block buffer_name count} {
    set nets {}
    set buffer [$block findInst $buffer_name]
    set input [$buffer findITerm A]
    set net [$input getNet]
    dict set nets [$net getName] $net
    lassign [$buffer getLocation] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
        set name "${buffer_name}_pad[incr ::pad_count]"
        while {[$block findInst $name] ne "NULL"} { set name "${buffer_name}_pad[incr ::pad_count]" }
        set pad [odb::dbInst_create $block $::rebalance_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
        dict set nets [$net getName] $net
    }
    $input disconnect
    $input connect $net
    return $nets
}

proc rebalance_line {buffer misses count delays gain} {
    lassign $misses slow fast
    puts [format "clock_rebalance.tcl: %s %+.1f ps at SS, %+.1f ps at FF, %d of %d stages off, %d added, %+.1f and %+.1f ps left" \
        $buffer $slow $fast [expr {$count < 0 ? -$count : 0}] [llength [lindex $delays 0]] [expr {$count > 0 ? $count : 0}] \
        [expr {$slow + [dict get $gain slow]}] [expr {$fast + [dict get $gain fast]}]]
    puts "clock_rebalance.tcl: $buffer stages off gain [lmap delay [lindex $delays 0] {format {%.1f/%.1f} [dict get $delay slow] [dict get $delay fast]}] ps (SS/FF), one added [format {%.1f/%.1f} [dict get [lindex $delays 1] slow] [dict get [lindex $delays 1] fast]] ps"
}

# {corner ps}: the median of the tap means at each corner.
proc rebalance_median {means taps} {
    set median {}
    foreach corner {slow fast} {
        set values [lsort -real [lmap tap $taps {dict get $means $tap $corner}]]
        set n [llength $values]
        dict set median $corner [expr {$n % 2 ? [lindex $values [expr {$n / 2}]] : \
            ([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
    }
    return $median
}

# SRAM LEAD FLOOR
# The SRAM branches are not balanced here, so aligning the taps moves the register mean away from them. On main's run of
# the mended register block the balance took 13 stages off to align the taps, which moved the mean 4.9 ps earlier at
# FF, and the trunk check found an SRAM clock only 29.1 ps ahead of it against its bar of 30 (run record "Register
# block mend: DONE after START and hreadyout in the fabric reset", Layout). So the taps' target is raised at a corner
# where a register mean at it would leave the latest SRAM clock less than SRAM_LEAD plus 3 ps ahead, the 3 ps being
# room for the route that follows.
proc rebalance_floor {means taps target} {
    set block [ord::get_db_block]
    set groups [clock_report_groups]
    sta::worst_slack_cmd max
    set latest {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        foreach pin {rclk wclk} {
            dict for {corner time} [rebalance_arrival "[$inst getName]/$pin"] {
                if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
            }
        }
    }
    if {[dict size $latest] == 0} { error "clock_rebalance.tcl: no SRAM clock pin found" }
    foreach corner {slow fast} {
        # The register mean less the register-weighted tap mean, which stays when every tap moves to the target.
        set sum 0.0
        set count 0
        foreach tap $taps {
            set values [dict get $groups [list $tap $corner]]
            set sum [expr {$sum + [tcl::mathop::+ {*}$values]}]
            incr count [llength $values]
        }
        set offset [expr {[dict get $means all $corner] - $sum / double($count)}]
        set floor [expr {[dict get $latest $corner] + $::env(SRAM_LEAD) + 3.0 - $offset}]
        puts [format "clock_rebalance.tcl: %s tap target %.1f ps, latest SRAM clock %.1f ps, floor %.1f ps%s" $corner \
            [dict get $target $corner] [dict get $latest $corner] $floor \
            [expr {[dict get $target $corner] < $floor ? ", target raised" : ""}]]
        if {[dict get $target $corner] < $floor} { dict set target $corner $floor }
    }
    return $target
}

proc rebalance_clock {} {
    set block [ord::get_db_block]
    if {![info exists ::pad_count]} { set ::pad_count 1000 }
    set means [rebalance_means]

    # Taps aim at the median of the tap means at SS, above the SRAM lead floor, and the tile pairs at the register mean
    # that the taps will then give, each tap weighted by its register count.
    set groups [clock_report_groups]
    set taps [lsort [lmap key [dict keys $means] {expr {[string match clk_tap_* $key] ? $key : [continue]}}]]
    set target [rebalance_floor $means $taps [rebalance_median $means $taps]]
    set plan {}
    set shift {slow 0.0 fast 0.0}
    set total 0
    foreach tap $taps {
        set buffer "clktap_[string range $tap 8 end]"
        set delays [rebalance_delays $block $buffer]
        set misses [lmap corner {slow fast} {expr {[dict get $target $corner] - [dict get $means $tap $corner]}}]
        set count [rebalance_count {*}$misses $delays]
        set gain [rebalance_shift $delays $count]
        set registers [llength [dict get $groups [list $tap slow]]]
        incr total $registers
        foreach corner {slow fast} {
            dict set shift $corner [expr {[dict get $shift $corner] - $registers * [dict get $gain $corner]}]
        }
        rebalance_line $buffer $misses $count $delays $gain
        if {$count != 0} { dict set plan $buffer $count }
    }
    set mean {}
    foreach corner {slow fast} {
        dict set mean $corner [expr {[dict get $means all $corner] + [dict get $shift $corner] / double($total)}]
    }
    foreach side {west east} half {0 1} {
        foreach buffer {north row} tiles [list [list [expr {4 * $half}] [expr {4 * $half + 1}]] \
            [list [expr {4 * $half + 2}] [expr {4 * $half + 3}]]] {
            set sums {0.0 0.0}
            foreach tile $tiles {
                set times [clock_report_tile $tile]
                set sums [lmap sum $sums corner {slow fast} {
                    expr {$sum + [dict get $mean $corner] - [dict get $times $corner]}
                }]
            }
            set misses [lmap sum $sums {expr {$sum / 2.0}}]
            set name clktile_${side}_$buffer
            set delays [rebalance_delays $block $name]
            set count [rebalance_count {*}$misses $delays]
            rebalance_line $name $misses $count $delays [rebalance_shift $delays $count]
            if {$count != 0} { dict set plan $name $count }
        }
    }

    set nets {}
    set removed 0
    set added 0
    dict for {buffer count} $plan {
        if {$count < 0} {
            set nets [dict merge $nets [rebalance_remove $block $buffer [expr {-$count}]]]
            incr removed [expr {-$count}]
        } else {
            set nets [dict merge $nets [rebalance_add $block $buffer $count]]
            incr added $count
        }
    }
    utl::info FLW 965 "Clock balance on the routed top: $removed pad stages taken off, $added added, [dict size $nets] clock nets to route again."
    rebalance_size_tiles $block
    return $nets
}

# TILE PAIR BUFFER SIZE
# A pad stage moves a tile pair by 22 to 39 ps at SS and 13 to 24 ps at FF, and the pairs' misses at the two corners do
# not keep the stages' ratio: on the next pass the east row pair missed by 56.3 ps at SS and 43.3 ps at FF, which two
# stages leave at -10.8 and -15.9 ps and three at +18.8 and +1.7 ps. After the stages are set, each pair's own buffer
# and the pad stage in front of it take the sizes, among BUFx8 to BUFx24 of their Vt, whose timed misses at SS and FF
# (on the register mean as it then stands) have the least larger one. The tile pairs' buffers feed no top register,
# so the mean is taken once. A new size's nets are routed again as a resized cell's.
set ::rebalance_sizes {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc rebalance_pair_misses {means tiles} {
    sta::worst_slack_cmd max
    set sums {0.0 0.0}
    foreach tile $tiles {
        set times [clock_report_tile $tile]
        set sums [lmap sum $sums corner {slow fast} {
            expr {$sum + [dict get $means all $corner] - [dict get $times $corner]}
        }]
    }
    return [lmap sum $sums {expr {$sum / double([llength $tiles])}}]
}

# The masters of the sizes for an instance's Vt.
proc rebalance_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?(_ASAP7_75t_.*)$} $name -> suffix]} {
        error "clock_rebalance.tcl: [$inst getName] is a $name, not a BUFx buffer"
    }
    return [lmap size $::rebalance_sizes {
        set master [[ord::get_db] findMaster ${size}$suffix]
        if {$master eq "NULL"} { error "clock_rebalance.tcl: no master ${size}$suffix" }
        set master
    }]
}

proc rebalance_size_tiles {block} {
    set means [rebalance_means]
    foreach side {west east} half {0 1} {
        foreach buffer {north row} tiles [list [list [expr {4 * $half}] [expr {4 * $half + 1}]] \
            [list [expr {4 * $half + 2}] [expr {4 * $half + 3}]]] {
            set name clktile_${side}_$buffer
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "clock_rebalance.tcl: no buffer $name" }
            set insts [list $inst {*}[lrange [rebalance_pads $block $name] 0 0]]
            set firsts [lmap one $insts {[$one getMaster] getName}]
            set options [lmap one $insts {rebalance_masters $one}]
            # Every pair of sizes, or every size where the buffer has no pad stage left.
            set combos {}
            foreach master [lindex $options 0] {
                if {[llength $insts] == 1} { lappend combos [list $master]; continue }
                foreach pad_master [lindex $options 1] { lappend combos [list $master $pad_master] }
            }
            set best ""
            foreach combo $combos {
                foreach one $insts master $combo { $one swapMaster $master }
                lassign [rebalance_pair_misses $means $tiles] slow fast
                set error [expr {max(abs($slow), abs($fast))}]
                if {$best eq "" || $error < [lindex $best 1] - 1e-9} { set best [list $combo $error $slow $fast] }
            }
            lassign $best combo error slow fast
            foreach one $insts master $combo { $one swapMaster $master }
            utl::info FLW 967 [format "Clock balance: %s from %s to %s, tile pair misses %+.1f ps at SS, %+.1f ps at FF." \
                [join [lmap one $insts {$one getName}] " and "] [join $firsts " and "] \
                [join [lmap master $combo {$master getName}] " and "] $slow $fast]
        }
    }
}

# TAP TRIM AFTER THE HOLD ROUTE
# The hold mode's route moves taps from the balance's plan. On the release run the net of the west spine taps' column
# node, which the balance left alone, came out of that route with 3.1 fF more wire, and its north tap 7.5 ps later (run
# record "Release run: make signoff from a clean checkout"). So slew mode, on the hold mode's extraction, sizes the two
# pad stages nearest each tap buffer, one after the other, among BUFx8 to BUFx24 of their Vt, to bring the tap mean
# nearest the median of the tap means at SS and FF. A tap's registers all lie behind its buffer, so its mean moves with
# the buffer's output. The farthest stage takes the trunk's long wire and is never sized, so the nets routed again
# run between pad stages and the buffer, a few microns each. A size must gain 1 ps on the larger miss to be taken. The
# target keeps the balance's SRAM lead floor.
proc rebalance_trim_taps {} {
    set block [ord::get_db_block]
    set means [rebalance_means]
    set taps [lsort [lmap key [dict keys $means] {expr {[string match clk_tap_* $key] ? $key : [continue]}}]]
    set target [rebalance_floor $means $taps [rebalance_median $means $taps]]
    set resized 0
    foreach tap $taps {
        set buffer "clktap_[string range $tap 8 end]"
        set misses [lmap corner {slow fast} {expr {[dict get $target $corner] - [dict get $means $tap $corner]}}]
        sta::worst_slack_cmd max
        set start [rebalance_arrival "$buffer/Y"]
        set left $misses
        set stages [lrange [rebalance_pads $block $buffer] 0 end-1]
        foreach pad [lrange $stages 0 1] {
            set first [$pad getMaster]
            set kept ""
            set best ""
            foreach master [list $first {*}[rebalance_masters $pad]] {
                $pad swapMaster $master
                sta::worst_slack_cmd max
                set now [rebalance_arrival "$buffer/Y"]
                set trial [lmap corner {slow fast} miss $misses {
                    expr {$miss - ([dict get $now $corner] - [dict get $start $corner])}
                }]
                set error [expr {max(abs([lindex $trial 0]), abs([lindex $trial 1]))}]
                if {$kept eq ""} { set kept [list $master $error $trial] }
                if {$best eq "" || $error < [lindex $best 1] - 1e-9} { set best [list $master $error $trial] }
            }
            if {[lindex $best 1] > [lindex $kept 1] - 1.0} { set best $kept }
            lassign $best master error left
            $pad swapMaster $master
            if {$master ne $first} { incr resized }
            utl::info FLW 968 [format "Tap trim: %s from %s to %s, tap misses %+.1f ps at SS, %+.1f ps at FF." \
                [$pad getName] [$first getName] [$master getName] {*}$left]
        }
        puts [format "clock_rebalance.tcl: trim %s %+.1f ps at SS, %+.1f ps at FF, %d stages to size, %+.1f and %+.1f ps left" \
            $buffer {*}$misses [llength [lrange $stages 0 1]] {*}$left]
    }
    utl::info FLW 969 "Tap trim on the routed top: $resized pad stages resized."
}
