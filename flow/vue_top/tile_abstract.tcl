set out [lindex $argv 0]

# OUTLINE
set width 59.940        ;# 1110 sites
set height 119.880      ;# 444 rows, 2:1
set sram_height 33.600
set sram_gap 1.000
set column [expr {4 * $sram_height + 3 * $sram_gap}]

# TRACKS
set m4_offset 0.012
set m4_pitch 0.048
set m6_offset 0.016
set m6_pitch 0.064
set pin_depth 0.240

proc on_track {y offset pitch} {
    return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc pin {stream name direction layer x0 y x1 half} {
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION $direction ;"
    puts $stream "    USE SIGNAL ;"
    puts $stream "    PORT"
    puts $stream "      LAYER $layer ;"
    puts $stream [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    puts $stream "    END"
    puts $stream "  END $name"
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

set stream [open $out w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream ""
puts $stream "MACRO vue_tile"
puts $stream "  CLASS BLOCK ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  FOREIGN vue_tile 0 0 ;"
puts $stream [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $stream "  SYMMETRY X Y ;"

# WEST EDGE
# Pin positions are estimates until the placed tile writes its own abstract.
set west {}
foreach {name direction bits} {
    core_clk INPUT 1  core_rst_n INPUT 1  cfg_op INPUT 2  scan_mode INPUT 1  scan_en INPUT 1
    scan_in INPUT 4  scan_out OUTPUT 4  upd_idle OUTPUT 1  upd_credit OUTPUT 8  upd_valid INPUT 8
    upd_index INPUT 80  upd_operand INPUT 256
} {
    set names [expr {$bits == 1 ? [list $name] : [bus $name $bits]}]
    foreach bit $names { lappend west $bit $direction }
}
set count [expr {[llength $west] / 2}]
set low 10.0
set step [expr {($height - 2 * $low) / $count}]
set index 0
foreach {bit direction} $west {
    set y [expr {$low + $index * $step}]
    if {$index % 2 == 0} {
        pin $stream $bit $direction M4 0 [on_track $y $m4_offset $m4_pitch] $pin_depth 0.012
    } else {
        pin $stream $bit $direction M6 0 [on_track $y $m6_offset $m6_pitch] $pin_depth 0.016
    }
    incr index
}

# EAST EDGE
# Bank b faces SRAM b of the column, counted from the south. The column is flush with the row channel,
# so it sits 17.5 um higher against a tile of the top row than against one of the bottom row. Each band is centred
# on the part of its SRAM that both rows share.
set overlap [expr {$height - ($column - $sram_height)}]
for {set bank 0} {$bank < 4} {incr bank} {
    set names {}
    foreach {name direction bits} {
        bank_rd_en OUTPUT 1  bank_rd_addr OUTPUT 7  bank_rd_data INPUT 64
        bank_wr_en OUTPUT 1  bank_wr_addr OUTPUT 7  bank_wr_data OUTPUT 64  bank_wr_mask OUTPUT 2
    } {
        set base [expr {$name in {bank_rd_en bank_wr_en} ? $bank : $bank * $bits}]
        for {set i 0} {$i < $bits} {incr i} { lappend names "$name\[[expr {$base + $i}]\]" $direction }
    }
    set centre [expr {$bank * ($sram_height + $sram_gap) + $overlap / 2.0}]
    set pitch [expr {2 * $m4_pitch}]
    set first [expr {$centre - ([llength $names] / 2 - 1) * $pitch / 2.0}]
    set index 0
    foreach {bit direction} $names {
        set y [on_track [expr {$first + $index * $pitch}] $m4_offset $m4_pitch]
        pin $stream $bit $direction M4 [expr {$width - $pin_depth}] $y $width 0.012
        incr index
    }
}

# SUPPLY STRAPS
set strap_width 0.288
set strap_pitch 5.400
set strap_inset 0.500
foreach {net use offset} {VDD POWER 2.700 VSS GROUND 5.400} {
    puts $stream "  PIN $net"
    puts $stream "    DIRECTION INOUT ;"
    puts $stream "    USE $use ;"
    puts $stream "    PORT"
    puts $stream "      LAYER M6 ;"
    for {set y $offset} {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
        set centre [on_track $y $m6_offset $m6_pitch]
        puts $stream [format "        RECT %.3f %.3f %.3f %.3f ;" $strap_inset [expr {$centre - $strap_width / 2}] \
            [expr {$width - $strap_inset}] [expr {$centre + $strap_width / 2}]]
    }
    puts $stream "    END"
    puts $stream "  END $net"
}

# OBSTRUCTIONS
puts $stream "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $stream "    LAYER $layer ;"
    puts $stream [format "      RECT 0 0 %.3f %.3f ;" $width $height]
}
puts $stream "  END"
puts $stream "END vue_tile"
puts $stream ""
puts $stream "END LIBRARY"
close $stream
