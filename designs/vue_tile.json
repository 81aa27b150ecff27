{
  "top": "vue_tile",
  "files": ["rtl/pkg/vue_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "vue_tile_tb", "files": ["tb/vue_ref_pkg.sv", "tb/vue_tile_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=latency", "+test=workload", "+test=random", "+test=same_vertex", "+test=ops",
                         "+test=reset", "+test=hazards", "+test=credits"]},
  "spec": "doc/interface.rst",
  "model": "tb/vue_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/vue_tile/config.mk", "sdc": ["constraints/vue_tile/flow.sdc"]},
  "goal": {"figure": "bench_tile_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
