set out $::env(IR_OUT)
file mkdir $out
set summary [open [file join $out summary.txt] w]

proc report {line} {
    upvar #0 summary summary
    puts $line
    puts $summary $line
    flush $summary
}

proc fail {reason} {
    report "IR FAIL: $reason"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

proc read_file {path} {
    set stream [open [need $path]]
    set text [read $stream]
    close $stream
    return $text
}

# LIMITS
# The top's share at peak power, scaled with the power, since static drop is linear in current.
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set volts 0.7
set limits [read_file signoff/vue_top.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> top_share]} { fail "signoff/vue_top.limits.toml gives no ir_drop_pct" }
if {![regexp -line {^macro_mw\.fakeregfile_128x64\s*=\s*([0-9.]+)} $limits -> sram_mw]} { fail "signoff/vue_top.limits.toml gives no SRAM power" }
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : $top_share * $scale}]
set limit_mv [expr {10.0 * $limit_pct * $volts}]

read_db [need $::env(IR_ODB)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCE
# Ohms a square are the platform's wire resistance per micron times the layer's minimum width. The platform has
# none for M8 and M9, so they take M7's value, which lies above the extraction rules' figures for both.
foreach {layer ohms} {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2  V7 8.2  V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# BUMP SOURCES
# Each net is fed only at the points of the source list. The database's own supply pins are removed first, the
# strap ends that pdngen leaves as pins at the die edge too, and each point becomes a pin box as wide as the strap
# under it and as tall as the step between points.
set points {VDD {} VSS {}}
set bumps {}
set net_name ""
foreach line [split [read_file $::env(IR_SOURCES)] "\n"] {
    if {[regexp {^\s*(VDD|VSS)\s*=} $line -> net_name]} continue
    if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y] && $net_name ne ""} {
        dict lappend points $net_name [list $layer $x $y]
    }
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "the database has no net $net_name" }
    if {![llength [dict get $points $net_name]]} { fail "the source list gives no points for $net_name" }

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { dict lappend straps [[$box getTechLayer] getName] $box }
        }
    }
    set step {}
    foreach point [dict get $points $net_name] {
        lassign $point layer x y
        dict lappend step $x $y
    }
    dict for {x ys} $step {
        set ys [lsort -real $ys]
        set smallest 1e9
        foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
            set smallest [expr {min($smallest, $high - $low)}]
        }
        dict set step $x $smallest
    }

    set bump_layer [lindex [dict get $points $net_name] 0 0]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set layers [lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]]
            if {$layers eq [list $bump_layer]} { lappend bumps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net $net_name] }
    set bpin [odb::dbBPin_create $bterm]
    set off 0
    foreach point [dict get $points $net_name] {
        lassign $point layer x y
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($y * $dbu)}]
        set under ""
        if {[dict exists $straps $layer]} {
            foreach box [dict get $straps $layer] {
                if {$x_dbu >= [$box xMin] && $x_dbu <= [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu <= [$box yMax]} {
                    set under $box
                    break
                }
            }
        }
        if {$under eq ""} {
            incr off
            continue
        }
        set half [expr {min(round([dict get $step $x] * $dbu), [$under getDY]) / 2}]
        odb::dbBox_create $bpin [$tech findLayer $layer] [$under xMin] [expr {max($y_dbu - $half, [$under yMin])}] \
            [$under xMax] [expr {min($y_dbu + $half, [$under yMax])}]
    }
    $bpin setPlacementStatus FIRM
    if {$off} { fail "$off source points of $net_name lie on no strap of $net_name" }
    report "$net_name fed at [llength [dict get $points $net_name]] points of [file tail $::env(IR_SOURCES)]"
}

# POWER
# Each tile copy takes the tile's own sign-off power. Each SRAM takes, as the sign-off power check does, the power
# that its Liberty gives in the sign-off run plus the specification's figure (an earlier version took the figure
# alone, 150.6 mW short of the sign-off's 351.1 mW on the routed top). The top's own cells take their sign-off power,
# instance by instance. Without those reports the early run's estimates stand
# in, spread over the top's cells by area, and every figure is then an estimate.
set estimated [expr {[info exists ::env(IR_ESTIMATE)] && $::env(IR_ESTIMATE)}]
set tile_report $::env(IR_TILE_REPORT)
set top_power $::env(IR_TOP_POWER)
set watts {}
set tile_mw ""
if {[file readable $tile_report]} {
    regexp {"power_mw":\s*([-0-9.eE+]+)} [read_file $tile_report] -> tile_mw
}
if {$tile_mw eq ""} {
    if {!$estimated} { fail "no tile power in $tile_report" }
    set tile_mw 25.0
    report "tile power estimated at $tile_mw mW, since $tile_report gives none"
} else {
    report "tile power $tile_mw mW from $tile_report"
}

set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set table {}
if {[file readable $top_power]} {
    foreach line [lrange [split [read_file $top_power] "\n"] 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] >= 6} { dict set table [lindex $fields 0] [lindex $fields 5] }
    }
    set missing 0
    foreach inst $cells {
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $table $name]} { dict set watts $inst [dict get $table $name] } else { incr missing }
    }
    if {$missing} { fail "$missing of the top's cells have no power in $top_power" }
    report "top's own cells: power of [llength $cells] instances from $top_power"
} else {
    if {!$estimated} { fail "cannot read $top_power" }
    set logic_mw 14.0
    foreach inst $cells {
        set master [$inst getMaster]
        dict set watts $inst [expr {1e-3 * $logic_mw * [$master getWidth] * [$master getHeight] / $cell_area}]
    }
    report "top's own cells estimated at $logic_mw mW, spread by area, since $top_power cannot be read"
}
set sram_total 0.0
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        vue_tile { dict set watts $inst [expr {1e-3 * $tile_mw}] }
        fakeregfile_128x64 {
            set name [string map {\\ ""} [$inst getName]]
            if {[dict exists $table $name]} {
                set mw [expr {$sram_mw + 1e3 * [dict get $table $name]}]
            } elseif {$estimated} {
                set mw $sram_mw
            } else {
                fail "the SRAM $name has no power in $top_power"
            }
            dict set watts $inst [expr {1e-3 * $mw}]
            set sram_total [expr {$sram_total + $mw}]
        }
    }
}
report [format "SRAMs: %.1f mW, their Liberty's power in the sign-off run plus %.1f mW each" $sram_total $sram_mw]
set total 0.0
dict for {inst power} $watts {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $power}]
    set total [expr {$total + $scale * $power}]
}
report [format "total %.1f mW at %.2f times the workload's power%s" [expr {1e3 * $total}] $scale \
    [expr {$estimated ? " (estimated)" : ""}]]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# OUTLINES
# Die, tiles, SRAMs and the bump pins that the database had, for the picture.
proc um {value} {
    upvar #0 dbu dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}
set stream [open [file join $out outline.csv] w]
puts $stream "kind,x0,y0,x1,y1"
set die [$block getDieArea]
puts $stream "die,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
set kinds {vue_tile tile fakeregfile_128x64 sram}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $kinds $master_name]} continue
    set box [$inst getBBox]
    puts $stream "[dict get $kinds $master_name],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}
foreach bump $bumps {
    lassign $bump net_name x0 y0 x1 y1
    puts $stream "$net_name,[um $x0],[um $y0],[um $x1],[um $y1]"
}
close $stream

# WORST DROP AT AN INSTANCE PIN
proc worst_drop {file nominal} {
    set stream [open $file]
    set header [split [gets $stream] ,]
    set column_voltage [lsearch -glob $header *Voltage*]
    set column_x [lsearch -glob $header X*]
    set column_y [lsearch -glob $header Y*]
    set worst {0 0 0 {} 0}
    set rows 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields $column_voltage] - $nominal)}]
        incr rows
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop [lindex $fields $column_x] [lindex $fields $column_y] [string map {\\ ""} [lindex $fields 0]]]
        }
    }
    close $stream
    lset worst 4 $rows
    return $worst
}

# SOLVE EACH RAIL
# The solver's map needs the GUI, which runs here without a display.
if {![gui::enabled]} { fail "the map needs openroad -gui" }
set map_layer [expr {[info exists ::env(IR_MAP_LAYER)] ? $::env(IR_MAP_LAYER) : "M7"}]
set failures {}
foreach net_name {VDD VSS} {
    set stem [file join $out [string tolower $net_name]]
    file delete $stem.voltage.csv $stem.map.csv
    if {[catch {analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -error_file $stem.errors.txt} message]} {
        fail "analyze_power_grid on $net_name: $message"
    }
    if {![file exists $stem.voltage.csv]} { fail "analyze_power_grid wrote no voltages for $net_name" }
    lassign [worst_drop $stem.voltage.csv [expr {$net_name eq "VDD" ? $volts : 0}]] drop x y instance rows
    if {$rows == 0} { fail "analyze_power_grid gave no instance voltages for $net_name" }
    set drop_mv [expr {1e3 * $drop}]
    set percent [expr {100 * $drop / $volts}]
    report [format "%s worst drop %.2f mV, %.2f%% of %.2f V, limit %.2f%%, at %s (%s, %s)" $net_name $drop_mv $percent \
        $volts $limit_pct $instance $x $y]
    if {$percent > $limit_pct} { lappend failures [format "%s %.2f%%" $net_name $percent] }

    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer $map_layer
    gui::set_heatmap IRDrop GridX 3
    gui::set_heatmap IRDrop GridY 3
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $stem.map.csv
    if {![file exists $stem.map.csv]} { fail "no map of $net_name on $map_layer" }

    set picture [file join [file dirname [info script]] ir_picture.py]
    if {[catch {exec python3 $picture $stem.map.csv [file join $out outline.csv] $stem.png --limit-mv $limit_mv \
            --label "$net_name $map_layer"} message]} {
        fail "picture of $net_name: $message"
    }
    if {[file size $stem.png] > 150 * 1024} { fail "[file tail $stem.png] is over 150 KB" }
    report "$net_name map on $map_layer in $stem.png"
}

# VERDICT
set what [format "at %.2f times %s power, limit %.2f%% of %.2f V per rail" $scale \
    [expr {$estimated ? "estimated" : "the workload's"}] $limit_pct $volts]
if {[llength $failures]} { fail "[join $failures {, }] over the limit, $what" }
report "IR PASS: both rails within the limit, $what"
exit
