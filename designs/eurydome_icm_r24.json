{
  "top": "eurydome_icm",
  "files": [
    "build/r24/src/rtl/icm_pkg.sv",
    "build/r24/src/rtl/eurydome_icm.sv",
    "build/r24/src/rtl/icm_allocator.sv",
    "build/r24/src/rtl/icm_cfg_crossing.sv",
    "build/r24/src/rtl/icm_clock_gate.sv",
    "build/r24/src/rtl/icm_ctx_state.sv",
    "build/r24/src/rtl/icm_ctx_store.sv",
    "build/r24/src/rtl/icm_deadline_store.sv",
    "build/r24/src/rtl/icm_egress.sv",
    "build/r24/src/rtl/icm_expiry_merge.sv",
    "build/r24/src/rtl/icm_expiry_queue.sv",
    "build/r24/src/rtl/icm_hit_resolve.sv",
    "build/r24/src/rtl/icm_ingress.sv",
    "build/r24/src/rtl/icm_op_pipe.sv",
    "build/r24/src/rtl/icm_regfile_64x64.sv",
    "build/r24/src/rtl/icm_relocator.sv",
    "build/r24/src/rtl/icm_request_queue.sv",
    "build/r24/src/rtl/icm_reset_sync.sv",
    "build/r24/src/rtl/icm_response_arbiter.sv",
    "build/r24/src/rtl/icm_ring_station.sv",
    "build/r24/src/rtl/icm_round_robin.sv",
    "build/r24/src/rtl/icm_shard.sv",
    "build/r24/src/rtl/icm_shard_regs.sv",
    "build/r24/src/rtl/icm_skid_buffer.sv",
    "build/r24/src/rtl/icm_sram_256x128.sv",
    "build/r24/src/rtl/icm_stash.sv",
    "build/r24/src/rtl/icm_sweeper.sv",
    "build/r24/src/rtl/icm_sync2.sv",
    "build/r24/src/rtl/icm_table_way.sv",
    "build/r24/src/rtl/icm_tick_gen.sv",
    "build/r24/src/rtl/icm_timer.sv",
    "build/r24/src/rtl/icm_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "icm_tb",
    "files": [
      "build/r24/src/tb/icm_ref_model.sv",
      "build/r24/src/tb/icm_traffic.sv",
      "build/r24/src/tb/icm_bench_if.sv",
      "build/r24/src/tb/icm_bench.sv",
      "build/r24/src/tb/icm_tb.sv"
    ],
    "inc": [
      "build/r24/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=directed",
      "+test=fill",
      "+test=inject",
      "+test=expiry",
      "+test=stall",
      "+test=timeout",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=model_table",
      "+test=model_expiry"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r24/src/tb/icm_ref_model.sv",
  "macros": [
    "icm_shard",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eurydome_icm_r24.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
