include = "signoff/vue_top.limits.toml"
design = "design.json"

[files]
synth = "build/vue_top/results/asap7/vue_top/base/1_2_yosys.v"
odb = "build/vue_top/results/asap7/vue_top/base/6_final.odb"
gds = "build/vue_top/results/asap7/vue_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vue_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties the top's own scan_out low"
