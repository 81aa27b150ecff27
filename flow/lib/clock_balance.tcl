# LEAF BALANCE
# The tree builder's H-tree is not balanced where the tiles stand in its way: on the first routed top, registers in the
# south-west corner were clocked 180 ps after the mean (the port-skew limit is 58.8 ps). These procedures measure the
# mean arrival of the registers on each leaf net, by the driving buffer, and put a chain of buffers ahead of each early
# leaf buffer. They serve both after the tree (placement parasitics) and in the routed top's ECO (extracted ones).
# The SDC helper that gives ::clock_arrival must be loaded, and the clock tree built.
namespace eval ::leaf_balance {}

# {driver {mean_ps count}} at the named corner, for the leaf nets of clock whose driver is a buffer.
proc ::leaf_balance::leaves {clock corner} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} { error "leaf_balance: clock $clock reaches no register" }
    set sums {}
    set pure {}
    dict for {pin corners} [dict get $all $clock] {
        if {![dict exists $corners $corner]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
        # A net that feeds other buffers as well is no leaf: a chain ahead of its driver would delay them too. The
        # tree builder's dummy loads, whose outputs drive nothing, don't count.
        set name [$driver_inst getName]
        if {![dict exists $pure $name]} {
            dict set pure $name 1
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} continue
                set out [[$load getInst] findITerm Y]
                if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getITermCount] + [[$out getNet] getBTermCount] < 2} continue
                dict set pure $name 0
                break
            }
        }
        if {![dict get $pure $name]} continue
        set time [expr {[dict get $corners $corner] * 1e12}]
        set name [$driver_inst getName]
        if {[dict exists $sums $name]} {
            lassign [dict get $sums $name] sum count
            dict set sums $name [list [expr {$sum + $time}] [expr {$count + 1}]]
        } else {
            dict set sums $name [list $time 1]
        }
    }
    return [dict map {name entry} $sums { lassign $entry sum count; list [expr {$sum / $count}] $count }]
}

# Put count buffers of master in a chain ahead of the input A of the leaf buffer inst, beside it.
proc ::leaf_balance::delay {block master inst count} {
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set base "clkdly_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
    set index 0
    while {[$block findInst "${base}_$index"] ne "NULL"} { incr index }
    for {set stage 0} {$stage < $count} {incr stage} {
        set name "${base}_[expr {$index + $stage}]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $input disconnect
    $input connect $net
}

# Take off the last buffer of a chain that delay put ahead of the leaf buffer inst; 0 when it has none.
proc ::leaf_balance::undelay {block inst} {
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdly_* [[$driver getInst] getName]]} { return 0 }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upstream
    return 1
}

# Bring each leaf's mean to within tolerance of a target, the latest leaf's mean at the start less the tolerance, in
# rounds. A chain's delay a stage is taken as stage_ps at first and then as measured on the leaves that the last round
# changed; a leaf that overshoots loses stages again. refresh is a script that brings parasitics up to date after each
# round. Returns {mean_before mean_after spread_before spread_after buffers}.
proc ::leaf_balance::balance {block clock corner master tolerance refresh {rounds 4} {stage_ps 20.0}} {
    set buffers 0
    set first ""
    set changed {}
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set leaves [leaves $clock $corner]
        set means [lmap {name entry} $leaves {lindex $entry 0}]
        set latest [tcl::mathfunc::max {*}$means]
        set earliest [tcl::mathfunc::min {*}$means]
        set sum 0.0
        set count 0
        dict for {name entry} $leaves {
            lassign $entry mean registers
            set sum [expr {$sum + $mean * $registers}]
            incr count $registers
        }
        set mean [expr {$sum / $count}]
        if {$first eq ""} {
            set first [list $mean [expr {$latest - $earliest}]]
            set target [expr {$latest - $tolerance}]
        }
        # Delay a stage, from the leaves that the last round changed.
        set moved 0.0
        set steps 0
        dict for {name entry} $changed {
            lassign $entry before stages
            if {![dict exists $leaves $name]} continue
            set moved [expr {$moved + [lindex [dict get $leaves $name] 0] - $before}]
            incr steps $stages
        }
        if {$steps > 0 && $moved / $steps > 5.0} { set stage_ps [expr {$moved / $steps}] }
        set added 0
        set removed 0
        set changed {}
        if {$round <= $rounds} {
            dict for {name entry} $leaves {
                set miss [expr {$target - [lindex $entry 0]}]
                set inst [$block findInst $name]
                if {$miss > $tolerance} {
                    set stages [expr {max(1, int(round($miss / $stage_ps)))}]
                    delay $block $master $inst $stages
                    incr added $stages
                    dict set changed $name [list [lindex $entry 0] $stages]
                } elseif {-$miss > $tolerance + $stage_ps / 2} {
                    set stages 0
                    while {$stages < int(round(-$miss / $stage_ps)) && [undelay $block $inst]} { incr stages }
                    if {$stages} { dict set changed $name [list [lindex $entry 0] -$stages] }
                    incr removed $stages
                }
            }
        }
        utl::info FLW 930 [format "Leaf balance, pass %d: %d leaves, %d registers, mean %.1f ps, leaves from %.1f to %.1f ps (target %.1f); %.1f ps a stage, %d buffers added, %d removed." \
            $round [dict size $leaves] $count $mean $earliest $latest $target $stage_ps $added $removed]
        incr buffers [expr {$added - $removed}]
        if {$added == 0 && $removed == 0} break
        uplevel #0 $refresh
    }
    return [list [lindex $first 0] $mean [lindex $first 1] [expr {$latest - $earliest}] $buffers]
}

# Arrival (ps) of clock at a pin at the named corner, midway between early and late; "" where it does not arrive.
proc ::leaf_balance::arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {![dict exists $times $clock $corner]} { return "" }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Bring each clock pin of items, {pin driver} pairs, to within tolerance of target ps by a chain of master ahead of its
# driver, in rounds, with the delay a stage measured as in balance; refresh brings parasitics up to date. Returns the
# number of buffers added.
proc ::leaf_balance::raise {block clock corner items target master refresh {tolerance 5.0} {stage_ps 20.0}} {
    set added 0
    set changed {}
    for {set round 1} {$round <= 4} {incr round} {
        set times {}
        foreach item $items {
            lassign $item pin driver
            set time [arrival $pin $clock $corner]
            if {$time eq ""} { error "leaf_balance: $clock does not reach $pin" }
            dict set times $driver $time
        }
        set moved 0.0
        set steps 0
        dict for {driver entry} $changed {
            lassign $entry before stages
            set moved [expr {$moved + [dict get $times $driver] - $before}]
            incr steps $stages
        }
        if {$steps != 0 && $moved / $steps > 5.0} { set stage_ps [expr {$moved / $steps}] }
        set changed {}
        set now 0
        dict for {driver time} $times {
            set miss [expr {$target - $time}]
            set inst [$block findInst $driver]
            if {$miss > $tolerance} {
                set stages [expr {max(1, int(round($miss / $stage_ps)))}]
                delay $block $master $inst $stages
                dict set changed $driver [list $time $stages]
                incr now $stages
                incr added $stages
            } elseif {-$miss > $tolerance + $stage_ps / 2} {
                set stages 0
                while {$stages < int(round(-$miss / $stage_ps)) && [undelay $block $inst]} { incr stages }
                if {$stages} {
                    dict set changed $driver [list $time -$stages]
                    incr now
                    incr added -$stages
                }
            }
        }
        if {$now == 0} break
        uplevel #0 $refresh
    }
    return $added
}

# The tile's insertion delay (ps) from its Liberty: the middle of the early and late clock tree paths of core_clk.
proc ::leaf_balance::tile_insertion {liberty} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            error "leaf_balance: no $type in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
