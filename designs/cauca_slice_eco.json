{
  "top": "cauca_slice",
  "files": [
    "build/eco/src/rtl/cauca_pkg.sv",
    "build/eco/src/rtl/lib/cauca_clock_gate.sv",
    "build/eco/src/rtl/lib/cauca_sram_256x64.sv",
    "build/eco/src/rtl/lib/cauca_sram_64x28.sv",
    "build/eco/src/rtl/slice/cauca_fifo.sv",
    "build/eco/src/rtl/slice/cauca_miss_table.sv",
    "build/eco/src/rtl/slice/cauca_fetch_queue.sv",
    "build/eco/src/rtl/slice/cauca_fill_engine.sv",
    "build/eco/src/rtl/slice/cauca_staging_banks.sv",
    "build/eco/src/rtl/slice/cauca_waiter_store.sv",
    "build/eco/src/rtl/slice/cauca_chain_walker.sv",
    "build/eco/src/rtl/slice/cauca_response.sv",
    "build/eco/src/rtl/slice/cauca_install.sv",
    "build/eco/src/rtl/slice/cauca_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cauca_slice_tb",
    "files": [
      "build/eco/src/tb/cauca_ref_pkg.sv",
      "build/eco/src/tb/cauca_slice_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CAUCA_LINE_POISON"
    ],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stress +seed=1",
      "+test=stress +seed=2 +errors",
      "+test=table_full",
      "+test=waiters_full",
      "+test=slots_busy",
      "+test=poison",
      "+test=bad_request",
      "+test=reset",
      "+test=poison +seed=2",
      "+test=merge_rate,lane_rate,page_boundary"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/cauca_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cauca_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
