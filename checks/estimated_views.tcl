read_db $::env(ODB)

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach lib [glob [file join $lib_dir asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty [file join $lib_dir fakeregfile_128x64.lib]
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

# NETLIST
# Taps, fillers and decaps have no Liberty and are left out, as in the sign-off's own export.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
# Placement estimates only. The one file stands in for every corner until the routed level has its own.
estimate_parasitics -placement -spef_file $::env(SPEF)
