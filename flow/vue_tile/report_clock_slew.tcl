source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock.tcl]
set_propagated_clock [all_clocks]
set spef [file rootname $::env(TIMING_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[regexp {^[56]_} [file tail $::env(TIMING_ODB)]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# SLEW ON THE CLOCK TREE
# Every input pin on a clock net counts: buffers, clock gates and register clock pins.
set limit $::env(CLOCK_SLEW_LIMIT)
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
    }
  }
}
set verdict [expr {$over == 0 && $pins > 0 ? "pass" : "fail"}]
puts [format "clock slew %s at %s with %s: %d pins, worst %.1f ps at %s, %d over %s ps" $verdict \
  $::env(CORNERS) [file tail $::env(TIMING_SDC)] $pins $worst $worst_pin $over $limit]
