global sram_clock_pins

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 and above at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the tiles. Their clock pins are taken off the net here
# and get a branch of their own once the tree is built (post_cts.tcl), so that they run ahead of the tile registers.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_clock_pins [list $inst $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock.tcl: [llength $sram_clock_pins] SRAM clock pins held off the tree"
