{
  "top": "khdr_top",
  "files": ["rtl/khdr_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "khdr_tb",
    "files": ["tb/khdr_model_pkg.sv", "tb/khdr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/khdr_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28", "khdr_part"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/khdr_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
