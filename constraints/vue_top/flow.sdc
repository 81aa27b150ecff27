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
