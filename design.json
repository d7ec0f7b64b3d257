{
  "top": "dory_mus",
  "files": [
    "rtl/mus_pkg.sv",
    "rtl/mus_sync.sv",
    "rtl/mus_reset_sync.sv",
    "rtl/mus_clock_gate.sv",
    "rtl/mus_sram_256x64.sv",
    "rtl/mus_sram_512x64.sv",
    "rtl/mus_async_fifo.sv",
    "rtl/mus_seg_stream.sv",
    "rtl/mus_seg_engine.sv",
    "rtl/mus_ingress.sv",
    "rtl/mus_config.sv",
    "rtl/mus_lookup.sv",
    "rtl/mus_log_bank.sv",
    "rtl/mus_drain.sv",
    "rtl/mus_seg_cache.sv",
    "rtl/mus_status.sv",
    "rtl/mus_bist.sv",
    "rtl/dory_mus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "dma_clk",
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
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dory_mus_tb",
    "files": [
      "tb/mus_ref_model.sv",
      "tb/mus_dma_model.sv",
      "tb/dory_mus_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke,done_at_decision",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=wide,spread42,spread21,link_pace",
      "+test=races",
      "+test=core_reset,torn_writeback",
      "+test=dma_reset,torn_load",
      "+test=bist,bist_clean",
      "+test=starve,starve_banks,wait_behind_loads,release_waiting",
      "+test=registers,clear_counts,cache,replace_waiting,victim_waiting,victim_order",
      "+test=flush_bank_empty,lookup_hold,skip_coalesce,check_reorder,victim_merge,evicted_check,load_core_reset,load_dma_reset,log_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mus_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dory_mus.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
