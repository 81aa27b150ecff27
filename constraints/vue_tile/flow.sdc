set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/vue_tile/ports.sdc

# TEST CONTROLS
# Both stay free in the flow, so that the shift paths get hold repair and the scan_mode and scan_en nets get buffered.
# A held port is skipped by the port buffering and by repair_design.
set test_controls [get_ports {scan_mode scan_en}]
set_input_delay {*}$outside -max 500 $test_controls
set_input_delay {*}$outside -min 0 $test_controls
