include = ["signoff/vue_top.limits.toml", "flow/vue_top/power_sources.toml"]
design = "design.json"

# The tile's views: the estimated abstract until the tile is routed, then the tile's own (-D tile_lef=...).
[vars]
tile_lef = "build/vue_top/abstract/vue_tile.lef"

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

[[macro]]
name = "vue_tile"
lef = "$tile_lef"

# SCAN AND SHIFT-MODE PORT BUDGETS
# The scan ports have the edge port's budget in function, and shift runs at 10 ns with a 30% budget on every port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "edge_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.38]
output_ns = [0.0, 1.38]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties the top's own scan_out low"
