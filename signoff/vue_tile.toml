include = "signoff/vue_tile.limits.toml"
design = "designs/vue_tile.json"

[files]
synth = "build/vue_tile/results/asap7/vue_tile/base/1_2_yosys.v"
odb = "build/vue_tile/results/asap7/vue_tile/base/6_final.odb"
gds = "build/vue_tile/results/asap7/vue_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vue_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties scan_out low"
