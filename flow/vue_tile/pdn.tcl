source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# The M6 straps are the tile's supply pins, which the top reaches from M7.
lassign [core_box_microns] core_x0 core_y0 core_x1 core_y1
set m5_offset [centred_strap_offset [expr {$core_x1 - $core_x0}] $::tile_grid(m5_pitch) \
  $::tile_grid(m5_width) $::tile_grid(m5_spacing)]
set m6_offset [centred_strap_offset [expr {$core_y1 - $core_y0}] $::tile_grid(m6_pitch) \
  $::tile_grid(m6_width) $::tile_grid(m6_spacing)]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::tile_grid(m5_width) -spacing $::tile_grid(m5_spacing) \
  -pitch $::tile_grid(m5_pitch) -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $::tile_grid(m6_width) -spacing $::tile_grid(m6_spacing) \
  -pitch $::tile_grid(m6_pitch) -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
