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
# Every input is driven ideally, because write_timing_model would otherwise count the clock ports' BUFx2 into
# every arc, and a set_drive 0 after the driving cell does not take it off (the tile's views of the next pass had
# their clock port's BUFx2, 11.5 ps at FF, in their clock tree paths). So the mode's SDC is read without its
# set_driving_cell line, and the session stops if it has none. The chip's own SDC drives the block's pins.
set stream [open $::env(HANDOFF_MODE_SDC)]
set text [read $stream]
close $stream
set kept [regsub -all -line {^set_driving_cell .*$} $text "# driving cell left out for the timing view" text]
if {$kept != 1} { error "handoff_top_views.tcl: $::env(HANDOFF_MODE_SDC) has $kept set_driving_cell lines, 1 expected" }
# The copy goes into the run's work folder, since it is no hand-off view.
file mkdir $::env(WORK_HOME)
set ideal [file join $::env(WORK_HOME) [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]_ideal_drive_$corner.sdc]
set stream [open $ideal w]
puts -nonewline $stream $text
close $stream
read_sdc $ideal

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner [file join $views vue_top_$corner.lib]
