{
  "top": "vue_top",
  "files": ["rtl/pkg/vue_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
             {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "vue_top_tb", "files": ["tb/vue_ref_pkg.sv", "tb/vue_top_tb.sv"], "inc": [], "data": [],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=spread", "+test=workload", "+test=ops", "+test=flush", "+test=status",
                         "+test=backpressure", "+test=reset_core +verilator+rand+reset+2", "+test=reset_fabric,reset_irq",
                         "+test=reset_cross +verilator+rand+reset+2", "+test=ahb", "+test=start_op",
                         "+test=done_start,reset_hready +verilator+rand+reset+2"]},
  "spec": "doc/interface.rst",
  "model": "tb/vue_ref_pkg.sv",
  "macros": ["fakeregfile_128x64", "vue_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/vue_top/config.mk", "sdc": ["constraints/vue_top/func.sdc"]},
  "goal": {"figure": "bench_engine_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
