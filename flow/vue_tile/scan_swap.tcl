source [file join [file dirname [info script]] setup.tcl]

# SCAN FLOPS
scan_swap_flops scan_en
