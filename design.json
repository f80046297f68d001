{
  "top": "reorder_engine",
  "files": [
    "rtl/reorder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/twoport_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/link_ingress.sv",
    "rtl/collision_arbiter.sv",
    "rtl/context_pipeline.sv",
    "rtl/miss_table.sv",
    "rtl/park_queue.sv",
    "rtl/frame_table.sv",
    "rtl/flush_table.sv",
    "rtl/engine_core.sv",
    "rtl/bank_crossbar.sv",
    "rtl/release_engine.sv",
    "rtl/spill_engine.sv",
    "rtl/release_path.sv",
    "rtl/axi_master.sv",
    "rtl/ahb_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/timer.sv",
    "rtl/reorder_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "reorder_engine_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/reorder_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bank_latency",
      "+test=miss",
      "+test=reorder",
      "+test=flush",
      "+test=evict",
      "+test=axi_error",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=soak",
      "+test=swapped_link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/reorder_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
