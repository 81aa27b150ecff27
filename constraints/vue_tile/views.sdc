source constraints/vue_tile/func.sdc

# DRIVERS FOR THE TIMING VIEWS
# The views are written with ideal input drive, because write_timing_model would count the clock port's driving
# cell into every arc. The top's own SDC drives the tile's pins.
set_drive 0 [all_inputs]
