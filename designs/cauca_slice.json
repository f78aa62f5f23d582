{
  "top": "cauca_slice",
  "files": [
    "rtl/cauca_pkg.sv",
    "rtl/lib/cauca_clock_gate.sv",
    "rtl/lib/cauca_sram_256x64.sv",
    "rtl/lib/cauca_sram_64x28.sv",
    "rtl/slice/cauca_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cauca_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
