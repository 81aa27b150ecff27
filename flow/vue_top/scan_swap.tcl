source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# SCAN FLOPS
scan_swap_flops scan_en

# SYNCHRONIZER FIRST STAGES
# A first stage samples another clock domain or an asynchronous reset, so it goes back to a plain flop and stays off
# the chains. On a chain its output would have a second load beside the second stage.
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
    if {![string match *first_stage* [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
    regexp {^SDF([HL])x(\d)_(.*)$} [[$inst getMaster] getName] -> edge drive suffix
    set plain [[ord::get_db] findMaster "DFF${edge}QNx${drive}_${suffix}"]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $plain $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    incr restored
}
utl::info FLW 920 "Kept $restored synchronizer first stages as plain flops."
