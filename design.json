{
  "top": "slc",
  "files": [
    "rtl/slc_pkg.sv",
    "rtl/slc_arb.sv",
    "rtl/slc_bank.sv",
    "rtl/slc_cfg.sv",
    "rtl/slc_cfg_core.sv",
    "rtl/slc_cfg_regs.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_front.sv",
    "rtl/slc_lockmap.sv",
    "rtl/slc_miss.sv",
    "rtl/slc_plru.sv",
    "rtl/slc_queue.sv",
    "rtl/slc_rbuf.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_secded_dec.sv",
    "rtl/slc_secded_enc.sv",
    "rtl/slc_sram_256x16.sv",
    "rtl/slc_sram_256x48.sv",
    "rtl/slc_sram_512x16.sv",
    "rtl/slc_sram_512x64.sv",
    "rtl/slc_sync.sv",
    "rtl/slc_tagpipe.sv",
    "rtl/slc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.55,
      "target_ns": 8.55
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slc_tb",
    "files": [
      "tb/models/slc_sram_fault_pkg.sv",
      "tb/slc_ref_pkg.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=locked,locked_single_beats",
      "+test=backpressure",
      "+test=reorder",
      "+test=full_lock",
      "+test=errors,preload_map_parity,preload_dirty_victim",
      "+test=core_reset,reset_edges_ports,short_core_reset,core_reset_reads",
      "+test=fabric_reset,fabric_reset_lock_id,fabric_reset_enable,fabric_reset_settings",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=line_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/slc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slc_func.sdc"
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
