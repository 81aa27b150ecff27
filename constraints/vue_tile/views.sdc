# DRIVERS FOR THE TIMING VIEWS
# The views are written with ideal input drive, because write_timing_model would count the clock port's driving
# cell into every arc (ports.sdc sets none). The top's own SDC drives the tile's pins.
set ::ideal_input_drive 1
source constraints/vue_tile/func.sdc
