# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_mode]    ;# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]      ;# scan held off in functional mode

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
# The tile's Liberty gives its pins no slew limit, so the kit cells' 320 ps applies to the whole design.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM Liberty is typical only, so its arcs carry a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# EDGE STREAM
set core_ports [at_mean_arrival core_clk]
set edge_inputs [get_ports {edge_valid edge_data[*] edge_keep[*] edge_last}]
set_input_delay {*}$core_ports -max 590 $edge_inputs
set_input_delay {*}$core_ports -min 0 $edge_inputs
set_output_delay {*}$core_ports -max 590 [get_ports edge_ready]
set_output_delay {*}$core_ports -min 0 [get_ports edge_ready]

# VERTEX PORT
set vertex_inputs [get_ports {vtx_in_valid vtx_in_data[*] vtx_out_ready}]
set vertex_outputs [get_ports {vtx_in_ready vtx_out_valid vtx_out_data[*]}]
set_input_delay {*}$core_ports -max 530 $vertex_inputs
set_input_delay {*}$core_ports -min 0 $vertex_inputs
set_output_delay {*}$core_ports -max 530 $vertex_outputs
set_output_delay {*}$core_ports -min 0 $vertex_outputs

# AHB-LITE
set fabric_ports [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric_ports -max 1380 $ahb_inputs
set_input_delay {*}$fabric_ports -min 0 $ahb_inputs
set_output_delay {*}$fabric_ports -max 1380 $ahb_outputs
set_output_delay {*}$fabric_ports -min 0 $ahb_outputs

# SCAN
# Chains 0 to 34 shift on core_clk and chain 35 on fabric_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_ports -max 590 $core_scan_in
set_input_delay {*}$core_ports -min 0 $core_scan_in
set_output_delay {*}$core_ports -max 590 $core_scan_out
set_output_delay {*}$core_ports -min 0 $core_scan_out
set_input_delay {*}$fabric_ports -max 1380 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_ports -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_ports -max 1380 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_ports -min 0 [get_ports {scan_out[35]}]
# The tile's Liberty keeps the setup arc of its scan inputs, because the same view times shift. With scan_en at 0 no
# tile register loads a scan input (tests/scan/func_isolation.py checks it on the tile's netlist), so the chain inputs
# into the tiles get two cycles in function. A false path would leave the ports untimed, which the crossing check reads
# as asynchronous. Hold stays on the launch edge. The tile pins are named with -through, so that the same exception
# holds where the tile is a macro and in flat timing, where the pins are hierarchical and the paths end inside the tile.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}] -through [get_pins {g_tile[*].u_tile/scan_in[*]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}] -through [get_pins {g_tile[*].u_tile/scan_in[*]}]

# RESETS
# Both resets are asynchronous and enter two-flop synchronizers, so they get a bound of one core period
# from the port and no hold check. The same bound covers the fabric reset's paths to the few fabric registers that it
# reaches ahead of its synchronizer (the data phase, the second ERROR cycle, DONE, irq and the START toggle). Each sees
# the pin at the first fabric edge that comes at least the bound after it falls.
set_input_delay {*}$core_ports 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_ports 0 [get_ports fabric_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]   ;# asynchronous reset input port
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]   ;# asynchronous reset input port
# The fabric reset also drives hreadyout high and hresp low, through gates only, while it is low. That path is timed as
# a fabric input at the clock edge against the AHB output budget, so the limit is one fabric period less its setup
# uncertainty, from which the output delay is taken.
set_max_delay 2425 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports {hreadyout hresp}]   ;# reset pin to AHB response

# CROSSINGS
# core_clk and fabric_clk are asynchronous. Every crossing ends on a synchronizer or on a register that a
# synchronized handshake enables, so each direction is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]   ;# clock domain crossing
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]   ;# clock domain crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]   ;# clock domain crossing
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]   ;# clock domain crossing
