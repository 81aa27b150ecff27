include = "signoff/vue_tile.limits.toml"
design = "designs/vue_tile.json"

# The flow's results. Another work folder can be judged with -D tile_results=...
[vars]
tile_results = "build/vue_tile/results/asap7/vue_tile/base"

[files]
synth = "$tile_results/1_2_yosys.v"
odb = "$tile_results/6_final.odb"
gds = "$tile_results/6_final.gds"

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

# PORT BUDGETS
# West edge: the top's spine register and its wire get half of the period on each side.
[[timing.port]]
name = ["upd_valid*", "upd_index*", "upd_operand*", "cfg_op*", "core_rst_n"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["upd_credit*", "upd_idle"]
output_ns = [0.0, 0.50]

# East edge: the SRAM clock leads the tile by 100 ps and needs 50 ps of setup, and the bank channel's mux
# and mask fan-out take the rest of 450 ps. Read data comes 218 ps after the early SRAM clock, plus wire.
[[timing.port]]
name = ["bank_rd_en*", "bank_rd_addr*", "bank_wr_*"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "bank_rd_data*"
input_ns = [0.0, 0.35]

# Scan ports: 40% of the period in either mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# POWER
# The bench's workload run crowds bank-balanced FP32 adds onto the tile at 4 a cycle, and only its sustained
# window counts.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
