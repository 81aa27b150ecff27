source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
cd $::env(HANDOFF_ROOT)

# PARASITICS
# A SPEF read without a corner serves only the first one.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# MODE CONSTRAINTS
# The port budgets are taken from the mean clock arrival of the routed tree, which the SDC measures only once the tree
# is marked as built. Every corner is loaded, so that the reference register is the one nearest the mean at all of them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# STANDALONE SDC
# write_sdc gives values in the session's units without saying which, so the units line is put in front. The mean
# arrival that each port delay stands on is noted beside it, since the reference register carries it only implicitly.
set sdc $::env(HANDOFF_OUT_SDC)
write_sdc -no_timestamp -digits 4 $sdc.raw
set file [open $sdc.raw]
set text [read $file]
close $file
file delete $sdc.raw

set file [open $sdc w]
puts $file "set_units -time ps -capacitance fF"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set means {}
  foreach corner $::env(CORNERS) {
    lappend means "$corner [format %.1f [mean_clock_arrival $name $corner]] ps"
  }
  puts $file "# $name mean arrival at its registers: [join $means {, }]"
  puts "handoff: $name mean arrival at its registers: [join $means {, }]"
}
puts -nonewline $file $text
close $file

# NETLIST
if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
}
