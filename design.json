{
  "top": "mst_top",
  "files": [
    "rtl/mst_sync.sv",
    "rtl/mst_reset_sync.sv",
    "rtl/mst_clock_gate.sv",
    "rtl/mst_sram_video.sv",
    "rtl/mst_sram_secondary.sv",
    "rtl/mst_ingress.sv",
    "rtl/mst_stream.sv",
    "rtl/mst_clock_recovery.sv",
    "rtl/mst_prefetch_fifo.sv",
    "rtl/mst_slot_allocator.sv",
    "rtl/mst_framer.sv",
    "rtl/mst_ring_node.sv",
    "rtl/mst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mst_tb",
    "files": [
      "tb/mst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+case=workload",
      "+case=stalls",
      "+case=secondary",
      "+case=ring_a",
      "+case=ring_b",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=act",
      "+case=noslot",
      "+case=flush",
      "+case=underflow",
      "+case=clock_recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mst_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mst_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_slots_per_ready_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
