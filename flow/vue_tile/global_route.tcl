# LAYER ADJUSTMENTS
# The first detailed route stalled on M2 and M3 (end-of-line keep-out, shorts) while M4 to M6 stayed under 15% used.
# Higher adjustments on M2 and M3 than above them move long connections up. They are set here and not in FASTROUTE_TCL,
# because the placer reads that file and would inflate cells by them.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.20
