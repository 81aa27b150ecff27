# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK SLEW
# The kit's clock-pin limit of 60 ps is judged at the typical corner, and the tree is built to hold it at SS.
# The limit stays in the flow's sessions and is measured on the final layout at every corner.
set_max_transition 55 -clock_path [all_clocks]
