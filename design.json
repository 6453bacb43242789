{
  "top": "nechako_vtc",
  "files": ["rtl/*.v", "rtl/lib/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "nechako_tb",
    "files": ["tb/vtc_model_pkg.sv", "tb/vtc_bench_pkg.sv", "tb/nechako_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=remap", "+test=close", "+test=region",
                 "+test=axi_error", "+test=core_reset", "+test=apb_reset", "+test=reset_min", "+test=enable_drop",
                 "+test=random +seed=2", "+test=workload +tri64=1"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vtc_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/nechako_func.sdc"]},
  "goal": {"figure": "bench_indices_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
