{
  "top": "cauca_mshr",
  "files": [
    "rtl/cauca_pkg.sv",
    "rtl/lib/cauca_clock_gate.sv",
    "rtl/lib/cauca_reset_sync.sv",
    "rtl/lib/cauca_sram_256x64.sv",
    "rtl/lib/cauca_sram_64x28.sv",
    "rtl/slice/cauca_slice.sv",
    "rtl/spine/cauca_mshr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_64x28", "cauca_slice"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cauca_mshr.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
