set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Functional mode holds the scan mux on D and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/vue_tile/ports.sdc
