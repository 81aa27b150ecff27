set out $::env(IR_DIR)
file mkdir $out
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# Ohms a square are the platform's wire resistance per micron times the layer's minimum width. The platform has
# none for M8 and M9, so they take M7's value, which lies above the extraction rules' figures for both.
foreach {layer ohms} {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2  V7 8.2  V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ESTIMATED POWER
# Each tile draws its estimate over its own M6 pins, and each SRAM its 2.0 mW. The top's own logic is spread
# over its standard cells by area, or over the tap cells while no logic is placed.
set volts 0.7
set tile_watts 0.025
set sram_watts 0.002
set logic_watts 0.014
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} { lappend taps $inst } else { lappend cells $inst }
}
set spread $cells
if {![llength $spread]} { set spread $taps }
set cell_area 0
foreach inst $spread {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set logic_share {}
foreach inst $spread {
    set master [$inst getMaster]
    dict set logic_share $inst [expr {$logic_watts * [$master getWidth] * [$master getHeight] / $cell_area}]
}

proc apply_power {block scale logic_share tile_watts sram_watts} {
    set total 0
    foreach inst [$block getInsts] {
        switch -- [[$inst getMaster] getName] {
            vue_tile { set watts $tile_watts }
            fakeregfile_128x64 { set watts $sram_watts }
            default { set watts [expr {[dict exists $logic_share $inst] ? [dict get $logic_share $inst] : 0}] }
        }
        set watts [expr {$watts * $scale}]
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set total [expr {$total + $watts}]
    }
    return $total
}

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}]
}

# WORST DROP
# The worst drop at any instance pin, from the solver's voltage file.
proc worst_drop {file nominal} {
    set stream [open $file]
    set header [split [gets $stream] ,]
    set column_voltage [lsearch -glob $header *Voltage*]
    set column_x [lsearch -glob $header *X*]
    set column_y [lsearch -glob $header *Y*]
    set column_instance [lsearch -glob $header *Instance*]
    set worst {0 0 0 {}}
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields $column_voltage] - $nominal)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop [lindex $fields $column_x] [lindex $fields $column_y] [lindex $fields $column_instance]]
        }
    }
    close $stream
    return $worst
}

# RUNS
set units [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $units}]
set die_height [expr {double([[$block getDieArea] dy]) / $units}]
set summary [open $out/summary.txt w]
puts $summary [format "%-6s %-4s %9s %10s %8s  %s" scale net power_mW drop_mV drop_pct "worst at"]
foreach scale {1.0 1.25} {
    set total [apply_power $block $scale $logic_share $tile_watts $sram_watts]
    foreach net {VDD VSS} {
        set stem $out/[string tolower $net]_x$scale
        analyze_power_grid -net $net -voltage_file $stem.voltage.csv -error_file $stem.errors.txt
        lassign [worst_drop $stem.voltage.csv [expr {$net eq "VDD" ? $volts : 0}]] drop x y instance
        puts $summary [format "%-6s %-4s %9.1f %10.2f %8.2f  %s (%s, %s)" $scale $net [expr {$total * 1e3}] \
            [expr {$drop * 1e3}] [expr {100 * $drop / $volts}] $instance $x $y]
        flush $summary
        if {[gui::enabled]} {
            gui::set_display_controls "*" visible false
            gui::set_display_controls "Instances/*" visible true
            gui::set_display_controls "Misc/Scale bar" visible true
            gui::set_display_controls "Heat Maps/IR Drop" visible true
            gui::set_heatmap IRDrop Net $net
            gui::set_heatmap IRDrop Layer M7
            gui::set_heatmap IRDrop ShowLegend 1
            gui::set_heatmap IRDrop rebuild
            save_image -area [list 0 0 $die_width $die_height] -width 1200 $stem.png
        }
    }
}
close $summary
puts [exec cat $out/summary.txt]
exit
