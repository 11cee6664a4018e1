{
  "top": "pfu",
  "files": [
    "rtl/pfu_booth_encoder.v",
    "rtl/pfu_clock_gate.v",
    "rtl/pfu_compressor_4to2.v",
    "rtl/pfu_config.v",
    "rtl/pfu_core_regs.v",
    "rtl/pfu_front.v",
    "rtl/pfu_gated_register.v",
    "rtl/pfu_half_queue.v",
    "rtl/pfu_handoff.v",
    "rtl/pfu_hash.v",
    "rtl/pfu_ingress.v",
    "rtl/pfu_lane.v",
    "rtl/pfu_prefix_adder.v",
    "rtl/pfu_queue_ram.v",
    "rtl/pfu_ranker.v",
    "rtl/pfu_reset_ctrl.v",
    "rtl/pfu_reset_sync.v",
    "rtl/pfu_ring_writer.v",
    "rtl/pfu_sorter.v",
    "rtl/pfu_sync.v",
    "rtl/pfu_table.v",
    "rtl/pfu_table_ram.v",
    "rtl/pfu_walker.v",
    "rtl/pfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_hub",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hub_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfu_tb",
    "files": [
      "tb/pfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=forwarding",
      "+test=restage",
      "+test=config",
      "+test=handoff",
      "+test=link",
      "+test=core_reset",
      "+test=hub_reset",
      "+test=evict",
      "+test=merge",
      "+test=hash"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
