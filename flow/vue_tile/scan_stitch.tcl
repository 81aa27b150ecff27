source [file join [file dirname [info script]] setup.tcl]

# SCAN CHAINS
# Four chains of equal length in horizontal quarters, chain 0 at the top, each a U from its west pins.
# The tile has no synchronizer, so no chain end is excluded.
scan_stitch scan_in scan_out 4 5.0
estimate_parasitics -placement
