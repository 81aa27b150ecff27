source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set views $::env(VIEW_DIR)
file mkdir $views

# ABSTRACT
if {$::env(VIEW_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers [file join $views vue_tile.lef]
}

# TIMING VIEW
# CORNERS holds one corner in this session, because with several loaded every view gets the slow clock-to-output.
if {$::env(VIEW_CORNER) ne ""} {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] clock.tcl]
  set_propagated_clock [all_clocks]
  set spef [file rootname $::env(VIEW_ODB)].spef
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[regexp {^[56]_} [file tail $::env(VIEW_ODB)]]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $::env(VIEW_CORNER) [file join $views vue_tile_$::env(VIEW_CORNER).lib]
}
