{
  "top": "cauca_mshr",
  "files": [
    "build/eco/src/rtl/cauca_pkg.sv",
    "build/eco/src/rtl/lib/cauca_clock_gate.sv",
    "build/eco/src/rtl/lib/cauca_reset_sync.sv",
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
    "build/eco/src/rtl/slice/cauca_slice.sv",
    "build/eco/src/rtl/spine/cauca_request_split.sv",
    "build/eco/src/rtl/spine/cauca_response_lane.sv",
    "build/eco/src/rtl/spine/cauca_fetch_merge.sv",
    "build/eco/src/rtl/spine/cauca_fill_route.sv",
    "build/eco/src/rtl/spine/cauca_install_merge.sv",
    "build/eco/src/rtl/spine/cauca_install_done.sv",
    "build/eco/src/rtl/spine/cauca_register_file.sv",
    "build/eco/src/rtl/spine/cauca_reset_control.sv",
    "build/eco/src/rtl/spine/cauca_mshr.sv"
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
    "sync": false
  },
  "bench": {
    "top": "cauca_mshr_tb",
    "files": [
      "build/eco/src/tb/cauca_ref_pkg.sv",
      "build/eco/src/tb/cauca_mshr_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CAUCA_LINE_POISON"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers,register_decode",
      "+test=slots_wait",
      "+test=table_full",
      "+test=reset",
      "+test=install_end",
      "+test=slot_reads,lane_rate",
      "+test=chain_order",
      "+test=fill_end",
      "+test=merge_order",
      "+test=backpressure +seed=1",
      "+test=random_poison +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/cauca_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "cauca_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cauca_mshr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
