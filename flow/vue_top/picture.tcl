read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([[$block getDieArea] dx]) / $units}] [expr {double([[$block getDieArea] dy]) / $units}]]

# The supply mesh covers a quarter of M7 to M9 and would hide the cells below it.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# At full-die scale the cells are below a pixel, so their spread is shown as placement density. A routed picture
# shows the signal wires instead.
if {![info exists ::env(PICTURE_DENSITY)] || $::env(PICTURE_DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -area $area -width $width $::env(PICTURE_PNG)
exit
