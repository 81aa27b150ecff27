# ORFS reads a copy of this file from its results folder, so func.sdc is found from the project root.
source $::env(PROJECT_DIR)/constraints/vue_top/func.sdc

# TEST CONTROLS
# Both stay free in the flow, so that the port buffering and repair_design reach their nets and the shift paths get
# hold repair. A port under case analysis is skipped by both. The enable changes only between modes, so it has the
# whole period. scan_mode gets no input delay, because its paths through the reset bypass to the AHB outputs exist in
# neither mode and could not be met.
set test_controls [get_ports {scan_mode scan_en}]
unset_case_analysis $test_controls
set_input_delay {*}$core_ports -max 0 [get_ports scan_en]
set_input_delay {*}$core_ports -min 0 [get_ports scan_en]

# The enable's paths into the fabric domain fall under the crossings' limit of one core period (func.sdc), counted from
# the port's launch at the core clock's mean arrival, and its tree of about 660 ps to the far end of the crossings
# missed it by 147 ps at global route on the strips pass, which hid the core clock's own worst paths. Sign-off holds the
# enable by case analysis in both modes, so these paths are timed in neither; in the flow they get one fabric period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]   ;# static mode control
