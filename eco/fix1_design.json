{
  "top": "zojila_sf",
  "files": [
    "build/fix1/src/rtl/zsf_clock_gate.sv",
    "build/fix1/src/rtl/zsf_sync.sv",
    "build/fix1/src/rtl/zsf_reset_sync.sv",
    "build/fix1/src/rtl/zsf_sram_256x32.sv",
    "build/fix1/src/rtl/zsf_sram_256x16.sv",
    "build/fix1/src/rtl/zsf_way.sv",
    "build/fix1/src/rtl/zsf_victim.sv",
    "build/fix1/src/rtl/zsf_tracker.sv",
    "build/fix1/src/rtl/zsf_result.sv",
    "build/fix1/src/rtl/zsf_bank.sv",
    "build/fix1/src/rtl/zsf_snoop_out.sv",
    "build/fix1/src/rtl/zsf_ingress.sv",
    "build/fix1/src/rtl/zsf_frame.sv",
    "build/fix1/src/rtl/zsf_regs.sv",
    "build/fix1/src/rtl/zsf_ring_node.sv",
    "build/fix1/src/rtl/zojila_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "zsf_tb",
    "files": [
      "build/fix1/src/tb/zsf_ref_model.sv",
      "build/fix1/src/tb/zsf_tb.sv"
    ],
    "inc": [
      "build/fix1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=two_cores",
      "+test=victims",
      "+test=review_cases",
      "+test=lanes",
      "+test=ecc",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix1/src/tb/zsf_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/zojila_sf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
