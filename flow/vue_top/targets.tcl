set top_flow [file dirname [info script]]

set targets [dict create]

# PIN SIDES
# Ports enter on the north and south edges on M5, in the windows that flow/vue_top/pins.tcl gives each interface.
proc slices {buses lanes} {
    set names {}
    foreach lane $lanes {
        foreach bus $buses {
            for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
                lappend names "${bus}\\\[$bit\\\]"
            }
        }
    }
    return $names
}

set vertex_buses {vtx_in_data vtx_out_data}
set pins [list \
    [list {edge_valid edge_ready edge_last edge_keep* edge_data*} north {M5} 120 320 "edge stream"] \
    [list {core_clk core_rst_n} north {M5} 212 228 "core clock and reset"] \
    [list {fabric_clk fabric_rst_n h* irq} north {M5} 20 100 "AHB-Lite"] \
    [list {scan_*} north {M5} 340 420 "scan"] \
    [list {vtx_in_valid vtx_in_ready vtx_out_valid vtx_out_ready} south {M5} 170 270 "vertex handshake"] \
    [list [slices $vertex_buses {0 2}] south {M5} 6 40 "vertex slices of the west strip"] \
    [list [slices $vertex_buses {1 3 4 6}] south {M5} 170 270 "vertex slices of the middle strip"] \
    [list [slices $vertex_buses {5 7}] south {M5} 400 434 "vertex slices of the east strip"]]
dict set targets pins $pins

# MACROS
# The left tile of each pair (even index) is mirrored, and every SRAM takes its own tile's orientation.
dict set targets macros [list \
    [list {g_tile?\[[0246]?\].u_tile} {MY}] \
    [list {g_tile?\[[1357]?\].u_tile} {R0}] \
    [list {g_tile?\[[0246]?\].g_bank*u_sram} {MY}] \
    [list {g_tile?\[[1357]?\].g_bank*u_sram} {R0}]]

# CHANNELS, COLUMNS AND BUMPS
# Read by flow/vue_top/check_extra.tcl.
dict set targets tiles {master vue_tile count 8 rows 2 channel 12.0 layer M6 spine_tiles 4}
dict set targets srams {master fakeregfile_128x64 banks 4 bank_channel {8.0 12.0} flush 0.5}
dict set targets bumps {layer M9 pitch 45.0 count 70}

# SCAN CHAINS
# Read by flow/vue_top/check_extra.tcl. Tile t carries chains 4t to 4t+3, the top's core flops chains 32 to 34 and its
# fabric flops chain 35. Synchronizer first stages stay off the chains. Every chain ends on a top flop within 20 um
# (Manhattan) of its scan_out port.
dict set targets top_chains {tiles 8 tile_chains 4 core {32 33 34} fabric {35} off_chain *first_stage* end_reach 20.0}

# ROUTING LAYERS
# check_floorplan.tcl would also hold the bump pins under M7, so the layer rules live in check_extra.tcl.
dict set targets layers [list config [file join $top_flow config.mk] signal_top M7 supply_only {M8 M9}]
