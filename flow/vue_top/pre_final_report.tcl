# M8 AND M9 RESISTANCE
# The platform's RC table stops at M7, so M8 and M9, which carry only the supply straps, have no resistance, and the
# final report's drop analysis stops (PSM-0021). They take the sheet resistance per um of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
