source $::env(TOP_FLOW)/bumps.tcl

# The pdngen offset (core edge to the centre line) of the lower of two nets' first straps, and which net that is.
proc strap_start {layer_straps} {
    lassign $layer_straps power ground
    set net [expr {[lindex $power 0] < [lindex $ground 0] ? "POWER" : "GROUND"}]
    set first [expr {min([lindex $power 0], [lindex $ground 0])}]
    return [list [expr {$first - $bumps::core_low}] $net]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP LOGIC
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# MESH
set width $bumps::strap_width
set pitch $bumps::strap_pitch
set spacing [expr {$pitch / 2 - $width}]
lassign [strap_start [list [bumps::m9_straps VDD] [bumps::m9_straps VSS]]] offset first
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] -pitch $pitch \
    -offset $offset -starts_with $first -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -starts_with $first -extend_to_boundary
lassign [strap_start [list [bumps::m8_straps VDD] [bumps::m8_straps VSS]]] offset first
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -starts_with $first -extend_to_boundary
# V6 and V8 arrays at the default cut pitch break the deck's cut spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are their M6 straps. A denser M7 over each tile carries its current down from M8.
define_pdn_grid -name tiles -macro -cells vue_tile -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 0.728
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMS
# The SRAM supply pins are M4 rails, reached by the M5 straps that run over the columns.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
