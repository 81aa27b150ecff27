source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set views $::env(HANDOFF_VIEW_DIR)
set corner $::env(HANDOFF_CORNER)

# ABSTRACT
if {$::env(HANDOFF_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers [file join $views vue_top.lef]
}

# TIMING VIEW
# CORNERS holds this corner alone, because with several loaded every view gets the slow clock-to-output.
read_sdc $::env(HANDOFF_MODE_SDC)

# Every input is driven ideally, because write_timing_model would otherwise count the clock ports' BUFx2 into
# every arc. The chip's own SDC drives the block's pins.
set_drive 0 [all_inputs]

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner [file join $views vue_top_$corner.lib]
