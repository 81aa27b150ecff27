set tile_flow [file dirname [info script]]

# Placed utilization may rise above the 58% of the outline by the repair buffers, and no further than 66%.
set targets [dict create \
  aspect 2.0 \
  utilization_pct {57 66} \
  supply_layer M6 \
  top_layer M6 \
  config [file join $tile_flow config.mk] \
  chains {scan_in scan_out 4 {}}]

# PIN SIDES
set pins [list \
  [list {upd_* cfg_op* core_clk core_rst_n scan_*} west {M4 M6} "" "" "west edge"] \
  [list {bank_*} east {M4} "" "" "east edge"]]

# Bank b keeps to the y range that faces its SRAM in both rows of the top, bank 0 at the bottom.
source [file join $tile_flow setup.tcl]
set die_height [expr {double([[[ord::get_db_block] getDieArea] dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [sram_window $bank $die_height] low high
  set names {}
  foreach {bus width} {bank_rd_en 1 bank_wr_en 1 bank_rd_addr 7 bank_wr_addr 7 bank_wr_mask 2 bank_rd_data 64 bank_wr_data 64} {
    for {set bit [expr {$width * $bank}]} {$bit < $width * ($bank + 1)} {incr bit} {
      lappend names "${bus}\\\[$bit\\\]"
    }
  }
  lappend pins [list $names east {M4} $low $high "bank $bank"]
}
dict set targets pins $pins
