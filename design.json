{
  "top": "hollandite_inv",
  "files": ["rtl/inv_pkg.sv", "rtl/hollandite_inv.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "tb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "tb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hollandite_inv_tb",
    "files": ["tb/hollandite_inv_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/inv_ref_model.sv",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_retire_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
