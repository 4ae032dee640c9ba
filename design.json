{
  "top": "aplite_hse",
  "files": [
    "rtl/hse_pkg.sv",
    "rtl/hse_clock_gate.sv",
    "rtl/aplite_hse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "tb/hse_ref_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/aplite_hse_func.sdc"]},
  "goal": {"figure": "bench_ingress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
