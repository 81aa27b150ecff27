include = ["signoff/vue_top.limits.toml", "flow/vue_top/power_sources.toml"]
design = "design.json"
# The top's decks and extraction take several times the tile's time.
patience = 4

# The tile's views from the tile flow. A run before the tile has them gives the estimated abstract
# (-D tile_lef=build/vue_top/abstract/vue_tile.lef).
[vars]
tile_lef = "build/vue_tile/views/vue_tile.lef"
tile_gds = "build/vue_tile/results/asap7/vue_tile/base/6_final.gds"
tile_slow_lib = "build/vue_tile/views/vue_tile_slow.lib"
tile_fast_lib = "build/vue_tile/views/vue_tile_fast.lib"
tile_typical_lib = "build/vue_tile/views/vue_tile_typical.lib"
# The routed top. An earlier stage serves the logic checks while the top is being routed (-D top_odb=...).
top_odb = "build/vue_top/results/asap7/vue_top/eco/6_final.odb"
# The GDS and synthesized netlist that go with it; a copy kept aside may be judged while the next pass runs.
top_gds = "build/vue_top/results/asap7/vue_top/eco/6_final.gds"
top_synth = "build/vue_top/results/asap7/vue_top/base/1_2_yosys.v"

[files]
synth = "$top_synth"
odb = "$top_odb"
gds = "$top_gds"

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
gds = "$tile_gds"
lib = { slow = "$tile_slow_lib", fast = "$tile_fast_lib", typical = "$tile_typical_lib" }
# The tile's own whole run, made by make tile-signoff, which the levels check reads.
report = "build/vue_tile/signoff/report.json"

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

# CROSSINGS
# Each handshake end is cleared by its own domain's reset and by the other domain's reset as synchronized into it.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_toggle", "u_cdc.snapshot_ack_toggle"]
to = ["u_cdc.u_start_sync.first_stage", "u_cdc.u_snapshot_ack_sync.first_stage"]
gated_by = ["core_reset_n", "u_cdc.u_fabric_reset_to_core.second_stage"]
reason = "START request toggle and snapshot acknowledge toggle, fabric to core, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_ack_toggle", "u_cdc.snapshot_toggle"]
to = ["u_cdc.u_start_ack_sync.first_stage", "u_cdc.u_snapshot_sync.first_stage"]
gated_by = ["u_fabric_reset_sync.second_stage", "u_cdc.u_core_reset_to_fabric.second_stage"]
reason = "START acknowledge toggle and snapshot toggle, core to fabric, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "asynchronous core reset port into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.first_stage"]
reason = "asynchronous fabric reset port into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_regs.data_phase", "u_ahb_regs.error_second", "u_ahb_regs.flag_done", "u_ahb_regs.irq", "u_cdc.start_toggle"]
reason = "while fabric_rst_n is low it ends a data phase with OKAY, keeps a START from being taken and holds irq low, ahead of its synchronizer. A register that samples the pin as it falls either takes the transfer or drops it, and the synchronized reset clears them two edges later; irq can only go high then if its flags were set before the pin fell. The bench's reset_hready run cuts transfers at three points of a cycle and its reset_irq test checks irq at every fabric edge of the reset"

[[crossing]]
scheme = "synchroniser"
to = ["u_cdc.u_core_reset_to_fabric.first_stage"]
from = ["core_reset_n"]
reason = "the core's registered reset, synchronized into the fabric domain to clear the fabric end of the handshakes"

[[crossing]]
scheme = "synchroniser"
to = ["u_cdc.u_fabric_reset_to_core.first_stage"]
from = ["u_fabric_reset_sync.second_stage"]
reason = "the fabric's synchronized reset, synchronized into the core domain to clear the core end of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.start_op_held"]
to = ["u_cdc.start_op"]
reason = "OP is held with the START toggle until the acknowledge, and the core loads it on start_new from u_start_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_phase", "u_cdc.held_done", "u_cdc.held_start_parity", "u_cdc.held_cmd_error",
        "u_cdc.held_index_error", "u_cdc.held_updates", "u_cdc.held_errors", "u_cdc.held_iterations"]
to = ["u_cdc.snapshot_phase", "u_cdc.snapshot_done", "u_cdc.snapshot_start_parity", "u_cdc.snapshot_cmd_error",
      "u_cdc.snapshot_index_error", "u_cdc.snapshot_updates", "u_cdc.snapshot_errors", "u_cdc.snapshot_iterations"]
reason = "the held snapshot is stable from its toggle to the acknowledge, and the fabric loads it on snapshot_new from u_snapshot_sync"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave answers single transfers only, so burst, protection and lock carry no meaning, and htrans[0] only tells IDLE from BUSY, which are treated alike"

[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]",
         "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
         "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies in these bits (CTRL uses 1:0 and 8, CMD bit 0, STATUS bits 8 to 11)"

# POWER
# The bench's workload run crowds bank-balanced FP32 adds onto one tile, and only its sustained window counts.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
