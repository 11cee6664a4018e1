{
  "top": "pfu",
  "files": [
    "build/a1/rtl/pfu_booth_encoder.v",
    "build/a1/rtl/pfu_clock_gate.v",
    "build/a1/rtl/pfu_compressor_4to2.v",
    "build/a1/rtl/pfu_config.v",
    "build/a1/rtl/pfu_core_regs.v",
    "build/a1/rtl/pfu_front.v",
    "build/a1/rtl/pfu_gated_register.v",
    "build/a1/rtl/pfu_half_queue.v",
    "build/a1/rtl/pfu_handoff.v",
    "build/a1/rtl/pfu_hash.v",
    "build/a1/rtl/pfu_ingress.v",
    "build/a1/rtl/pfu_lane.v",
    "build/a1/rtl/pfu_prefix_adder.v",
    "build/a1/rtl/pfu_queue_ram.v",
    "build/a1/rtl/pfu_ranker.v",
    "build/a1/rtl/pfu_reset_ctrl.v",
    "build/a1/rtl/pfu_reset_sync.v",
    "build/a1/rtl/pfu_ring_writer.v",
    "build/a1/rtl/pfu_sorter.v",
    "build/a1/rtl/pfu_sync.v",
    "build/a1/rtl/pfu_table.v",
    "build/a1/rtl/pfu_table_ram.v",
    "build/a1/rtl/pfu_walker.v",
    "build/a1/rtl/pfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.052,
      "target_ns": 1.052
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
      "build/a1/tb/pfu_tb.sv"
    ],
    "inc": [
      "build/a1/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=a1_skip",
      "+test=a1_drop",
      "+test=a1_forward",
      "+test=workload",
      "+test=random +seed=1",
      "+test=forwarding",
      "+test=restage",
      "+test=config",
      "+test=hub_reset",
      "+test=evict",
      "+test=merge",
      "+test=hash"
    ],
    "defines": [
      "PFU_A1"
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
