proc bits {name low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc lane_slices {names lanes width} {
    set found {}
    foreach lane $lanes {
        foreach name $names {
            lappend found {*}[bits $name [expr {$lane * $width}] [expr {$lane * $width + $width - 1}]]
        }
    }
    return $found
}

# NORTH EDGE
# The edge stream enters over the distributor root, lane by lane, between the two spines. The clock and reset
# enter in the middle, at the root of the core clock tree.
set west_lanes {edge_valid edge_ready edge_last}
set east_lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_pins [list "edge_keep\[$lane\]" {*}[bits edge_data [expr {48 * $lane}] [expr {48 * $lane + 47}]]]
    if {$lane < 4} { lappend west_lanes {*}$lane_pins } else { lappend east_lanes {*}$lane_pins }
}
set_io_pin_constraint -pin_names $west_lanes -region top:120-210 -group -order
set_io_pin_constraint -pin_names $east_lanes -region top:230-320 -group -order

set clock_pins {core_rst_n core_clk}
set_io_pin_constraint -pin_names $clock_pins -region top:212-228 -group -order

set ahb_pins [concat fabric_clk fabric_rst_n hsel [bits haddr 0 11] [bits htrans 0 1] hwrite [bits hsize 0 2] \
    [bits hburst 0 2] [bits hprot 0 3] hmastlock hready [bits hwdata 0 31] hreadyout hresp [bits hrdata 0 31] irq]
set_io_pin_constraint -pin_names $ahb_pins -region top:20-100 -group -order

set scan_pins [concat scan_mode scan_en [bits scan_in 0 35] [bits scan_out 0 35]]
set_io_pin_constraint -pin_names $scan_pins -region top:340-420 -group -order

# SOUTH EDGE
# Load and drain beats carry 32 bits a tile, and each slice enters below the vertex strip that serves its tile.
set vertex_buses {vtx_in_data vtx_out_data}
set_io_pin_constraint -pin_names [lane_slices $vertex_buses {0 2} 32] -region bottom:6-40 -group -order
set middle_pins [concat vtx_in_valid vtx_in_ready vtx_out_valid vtx_out_ready [lane_slices $vertex_buses {1 3 4 6} 32]]
set_io_pin_constraint -pin_names $middle_pins -region bottom:170-270 -group -order
set_io_pin_constraint -pin_names [lane_slices $vertex_buses {5 7} 32] -region bottom:400-434 -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
