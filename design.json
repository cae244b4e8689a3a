{
  "top": "hitclust_top",
  "files": [
    "rtl/hitclust_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/link_rx.sv",
    "rtl/in_fifo.sv",
    "rtl/map_lookup.sv",
    "rtl/table_ctrl.sv",
    "rtl/cluster_table.sv",
    "rtl/hit_store.sv",
    "rtl/cluster_out.sv",
    "rtl/revision_tie.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/hitclust_core.sv",
    "rtl/hitclust_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hl_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hitclust_tb",
    "files": [
      "tb/hitclust_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clustered",
      "+test=forwarding",
      "+test=label_reuse",
      "+test=noisy_pixel",
      "+test=resources",
      "+test=time_bands",
      "+test=resets",
      "+test=ready_pause",
      "+test=bist",
      "+test=overflow",
      "+test=spi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hitclust_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hitclust_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_hit",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
