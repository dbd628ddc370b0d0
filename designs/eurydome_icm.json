{
  "top": "eurydome_icm",
  "files": [
    "rtl/icm_pkg.sv",
    "rtl/eurydome_icm.sv",
    "rtl/icm_allocator.sv",
    "rtl/icm_cfg_crossing.sv",
    "rtl/icm_clock_gate.sv",
    "rtl/icm_ctx_state.sv",
    "rtl/icm_ctx_store.sv",
    "rtl/icm_deadline_store.sv",
    "rtl/icm_egress.sv",
    "rtl/icm_expiry_merge.sv",
    "rtl/icm_expiry_queue.sv",
    "rtl/icm_hit_resolve.sv",
    "rtl/icm_ingress.sv",
    "rtl/icm_op_pipe.sv",
    "rtl/icm_regfile_64x64.sv",
    "rtl/icm_relocator.sv",
    "rtl/icm_request_queue.sv",
    "rtl/icm_reset_sync.sv",
    "rtl/icm_response_arbiter.sv",
    "rtl/icm_ring_station.sv",
    "rtl/icm_round_robin.sv",
    "rtl/icm_shard.sv",
    "rtl/icm_shard_regs.sv",
    "rtl/icm_skid_buffer.sv",
    "rtl/icm_sram_256x128.sv",
    "rtl/icm_stash.sv",
    "rtl/icm_sweeper.sv",
    "rtl/icm_sync2.sv",
    "rtl/icm_table_way.sv",
    "rtl/icm_tick_gen.sv",
    "rtl/icm_timer.sv",
    "rtl/icm_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/icm_ref_model.sv",
      "tb/icm_traffic.sv",
      "tb/icm_bench_if.sv",
      "tb/icm_bench.sv",
      "tb/icm_tb.sv"
    ],
    "inc": [],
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
  "model": "tb/icm_ref_model.sv",
  "macros": [
    "icm_shard",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eurydome_icm.sdc"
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
