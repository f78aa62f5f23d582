{
  "top": "cauca_mshr",
  "files": [
    "rtl/cauca_pkg.sv",
    "rtl/lib/cauca_clock_gate.sv",
    "rtl/lib/cauca_reset_sync.sv",
    "rtl/lib/cauca_sram_256x64.sv",
    "rtl/lib/cauca_sram_64x28.sv",
    "rtl/slice/cauca_fifo.sv",
    "rtl/slice/cauca_miss_table.sv",
    "rtl/slice/cauca_fetch_queue.sv",
    "rtl/slice/cauca_fill_engine.sv",
    "rtl/slice/cauca_staging_banks.sv",
    "rtl/slice/cauca_waiter_store.sv",
    "rtl/slice/cauca_chain_walker.sv",
    "rtl/slice/cauca_response.sv",
    "rtl/slice/cauca_install.sv",
    "rtl/slice/cauca_slice.sv",
    "rtl/spine/cauca_request_split.sv",
    "rtl/spine/cauca_response_lane.sv",
    "rtl/spine/cauca_fetch_merge.sv",
    "rtl/spine/cauca_fill_route.sv",
    "rtl/spine/cauca_install_merge.sv",
    "rtl/spine/cauca_install_done.sv",
    "rtl/spine/cauca_register_file.sv",
    "rtl/spine/cauca_reset_control.sv",
    "rtl/spine/cauca_mshr.sv"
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
      "tb/cauca_ref_pkg.sv",
      "tb/cauca_mshr_tb.sv"
    ],
    "inc": [],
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
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cauca_ref_pkg.sv",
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
