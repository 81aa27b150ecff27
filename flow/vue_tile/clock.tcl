# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
