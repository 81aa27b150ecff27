source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) [file rootname $::env(TIMING_ODB)].sdc
set_wire_rc -clock -layer M5
if {![string match {[123]_*} $::env(TIMING_ODB)]} {
    set_propagated_clock [all_clocks]
}
if {[string match {[56]_*} $::env(TIMING_ODB)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SETUP AT SS AND HOLD AT FF
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS AND AREA
report_design_area
set vt {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} { dict incr vt $flavour }
}
puts "Cells by threshold voltage: $vt"
