source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
lassign [core_box_microns] core_x0 core_y0 core_x1 core_y1

# Bus bits as port names, lowest first.
proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

# WEST EDGE
# Lane 0 is at the top. Each lane keeps valid, index, operand and credit together in front of its queue, chain c
# enters and leaves in the middle of its own quarter, and the clock, reset and controls sit at mid height.
# Pins alternate between M4 and M6, and M6 pins keep clear of the M6 supply straps.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lanes [concat "upd_valid\[$lane\]" [bits upd_index [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
    [bits upd_operand [expr {32 * $lane}] [expr {32 * $lane + 31}]] "upd_credit\[$lane\]"]
}
set controls {cfg_op[0] cfg_op[1] core_rst_n core_clk upd_idle scan_mode scan_en}

set west {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend west {*}[lindex $lanes [expr {2 * $chain}]] "scan_in\[$chain\]" "scan_out\[$chain\]" \
    {*}[lindex $lanes [expr {2 * $chain + 1}]]
  if {$chain == 1} {
    lappend west {*}$controls
  }
}

set m6_offset [centred_strap_offset [expr {$core_y1 - $core_y0}] $::tile_grid(m6_pitch) \
  $::tile_grid(m6_width) $::tile_grid(m6_spacing)]
set m6_straps [strap_intervals [expr {$core_y0 + $m6_offset}] $::tile_grid(m6_pitch) $::tile_grid(m6_width) \
  $::tile_grid(m6_spacing) 2 $die_height 0.096]
place_pin_row [lreverse $west] west {M4 M6} $core_y0 $core_y1 [dict create M6 $m6_straps]

# EAST EDGE
# Each bank's pins face its own SRAM across the bank channel. The top stacks the four SRAMs (33.6 um, 1 um gaps,
# 137.4 um in all) flush with the row channel, so in the south row the column starts 137.4 - 122.04 = 15.36 um below
# the tile's bottom edge and in the north row at that edge. Bank b's SRAM therefore sits at 34.6 b - 15.36 um and
# 34.6 b um in the tile's frame, each snapped to 0.048 um, and its signal pins run from 0.048 um (rdata_out[0]) to
# 31.56 um (ren_in) above its base. Facing both rows leaves about [34.6 b + 0.05, 34.6 b + 16.2] um, which is
# 336 M4 tracks for 146 pins. sram_window repeats the top's snapping for the exact edges.
# Within a band the pins run upward in the SRAM's own pin order (read data, write data, read row, write row, mask,
# write enable, read enable), so the bank channel wires do not cross.
for {set bank 0} {$bank < 4} {incr bank} {
  set band [concat [bits bank_rd_data [expr {64 * $bank}] [expr {64 * $bank + 63}]] \
    [bits bank_wr_data [expr {64 * $bank}] [expr {64 * $bank + 63}]] \
    [bits bank_rd_addr [expr {7 * $bank}] [expr {7 * $bank + 6}]] \
    [bits bank_wr_addr [expr {7 * $bank}] [expr {7 * $bank + 6}]] \
    [bits bank_wr_mask [expr {2 * $bank}] [expr {2 * $bank + 1}]] \
    "bank_wr_en\[$bank\]" "bank_rd_en\[$bank\]"]
  lassign [sram_window $bank $die_height] low high
  place_pin_row $band east {M4} $low $high
}
