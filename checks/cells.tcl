set slvt_limit [expr {[info exists ::env(CELLS_SLVT_MAX_PCT)] ? $::env(CELLS_SLVT_MAX_PCT) : 32.0}]

# The plan's estimates of each level's own cells. The limits files lock twice these as the planned size, and a
# level may hold up to 1.5 times that, the bound that the README gives and the sign-off holds synthesis to.
set size_ratio 1.5
set estimates {vue_tile 27000 vue_top 15000}
set copies {vue_tile 8 vue_top 1}
set levels {
    vue_tile CELLS_TILE_ODB CELLS_TILE_SYNTH
    vue_top CELLS_TOP_ODB CELLS_TOP_SYNTH
}
set failures {}

proc need {path} {
    if {![file readable $path]} {
        puts "CELLS FAIL: cannot read $path"
        exit 1
    }
    return $path
}

proc planned_cells {level} {
    set stream [open [need "signoff/$level.limits.toml"]]
    set text [read $stream]
    close $stream
    if {![regexp -line {^cells\s*=\s*(\d+)} $text -> cells]} {
        puts "CELLS FAIL: signoff/$level.limits.toml gives no cells"
        exit 1
    }
    return $cells
}

# Kit cells of a synthesized netlist, one per instance line.
proc synthesized_cells {netlist} {
    set stream [open [need $netlist]]
    set count [regexp -all -line {^\s*\w+_ASAP7_75t_(?:R|L|SL|SRAM)\s+\S+\s*\(} [read $stream]]
    close $stream
    return $count
}

# COUNT EACH LEVEL
# Taps, fillers and decaps are left out, so they neither add to the size nor dilute the SLVT share.
puts [format "%-9s %12s %12s %12s %12s %9s %9s %9s" level synthesized final physical "at most" LVT% SLVT% RVT%]
set engine_synth 0
set engine_final 0
foreach {level odb_variable synth_variable} $levels {
    set synth [synthesized_cells $::env($synth_variable)]
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db [need $::env($odb_variable)]} message]} {
        puts "CELLS FAIL: $level database $::env($odb_variable) cannot be read: $message"
        exit 1
    }
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        puts "CELLS FAIL: $::env($odb_variable) holds [$block getName], not $level"
        exit 1
    }

    set logic 0
    set physical 0
    set flavours {R 0 L 0 SL 0 SRAM 0}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            incr physical
            continue
        }
        incr logic
        dict incr flavours $suffix
    }
    if {$logic == 0} {
        puts "CELLS FAIL: $level database holds no standard cells"
        exit 1
    }

    set share {}
    foreach suffix {L SL R} {
        dict set share $suffix [expr {100.0 * [dict get $flavours $suffix] / $logic}]
    }
    set bound [expr {round($size_ratio * [planned_cells $level])}]
    puts [format "%-9s %12d %12d %12d %12d %9.1f %9.1f %9.1f" $level $synth $logic $physical $bound \
        [dict get $share L] [dict get $share SL] [dict get $share R]]
    puts [format "%-9s synthesized %.2f and final %.2f times the plan's estimate of %d" $level \
        [expr {double($synth) / [dict get $estimates $level]}] [expr {double($logic) / [dict get $estimates $level]}] \
        [dict get $estimates $level]]

    if {[dict get $share SL] > $slvt_limit} {
        lappend failures [format "%s SLVT %.1f%% over %s%%" $level [dict get $share SL] $slvt_limit]
    }
    if {$logic > $bound} {
        lappend failures "$level final $logic cells over $bound"
    }
    set engine_synth [expr {$engine_synth + [dict get $copies $level] * $synth}]
    set engine_final [expr {$engine_final + [dict get $copies $level] * $logic}]
    odb::dbDatabase_destroy $db
}

# WHOLE ENGINE
set engine_estimate 0
dict for {level cells} $estimates {
    incr engine_estimate [expr {[dict get $copies $level] * $cells}]
}
puts [format "engine, 8 tiles and the top: %d synthesized, %d final, against the plan's %d" \
    $engine_synth $engine_final $engine_estimate]

# VERDICT
if {[llength $failures]} {
    puts "CELLS FAIL: [join $failures {, }]"
    exit 1
}
puts [format "CELLS PASS: SLVT at most %s%% and final cells within bounds at both levels" $slvt_limit]
exit 0
