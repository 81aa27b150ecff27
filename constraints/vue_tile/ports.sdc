# DRIVERS AND LOADS
# The timing views are written with ideal drive, since write_timing_model counts a driving cell into every arc:
# views.sdc sets ideal_input_drive, and no driving cell is set. A set_drive 0 after the driving cell did not take it
# off: the tile's views of the next pass had the clock port's BUFx2, 11.5 ps at FF, in their clock tree paths.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# WEST EDGE FROM THE SPINE
# Lane data leaves a spine register of the top and enters a lane register right behind the pin.
set spine_inputs [get_ports {upd_valid[*] upd_index[*] upd_operand[*] cfg_op[*] core_rst_n}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# WEST EDGE TO THE SPINE
set spine_outputs [get_ports {upd_credit[*] upd_idle}]
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# EAST EDGE TO THE SRAMS
# The SRAM clock leads by 100 ps and its inputs need 50 ps of setup, and the bank channel mux takes the rest.
set bank_outputs [get_ports {bank_rd_en[*] bank_rd_addr[*] bank_wr_en[*] bank_wr_addr[*] bank_wr_data[*] bank_wr_mask[*]}]
set_output_delay {*}$outside -max 450 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# EAST EDGE FROM THE SRAMS
# Read data comes 218 ps after an SRAM clock that leads by 100 ps, plus the wire across the bank channel.
set bank_inputs [get_ports {bank_rd_data[*]}]
set_input_delay {*}$outside -max 350 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# SCAN CHAINS
# Each side of a chain port gets 40% of the period, which is 4 ns in shift.
set scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
