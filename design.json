{
  "top": "dsrx",
  "files": [
    "rtl/dsrx_sync.v",
    "rtl/dsrx_reset_sync.v",
    "rtl/dsrx_clock_mux.v",
    "rtl/dsrx_clock_delay.v",
    "rtl/dsrx_clock_gate.v",
    "rtl/dsrx_gated_register.v",
    "rtl/dsrx_sram_512x64.v",
    "rtl/dsrx_sram_512x32.v",
    "rtl/dsrx_sram_256x48.v",
    "rtl/dsrx_sram_64x64.v",
    "rtl/dsrx_sram_2p_512x16.v",
    "rtl/dsrx_clkrst.v",
    "rtl/dsrx_parser.v",
    "rtl/dsrx_lookup.v",
    "rtl/dsrx_config.v",
    "rtl/dsrx_reorder_update.v",
    "rtl/dsrx_reorder.v",
    "rtl/dsrx_word_fifo.v",
    "rtl/dsrx_queue_engine.v",
    "rtl/dsrx_payload_fifo.v",
    "rtl/dsrx_bufmgr.v",
    "rtl/dsrx_queue.v",
    "rtl/dsrx_scq_release.v",
    "rtl/dsrx_ofdm_release.v",
    "rtl/dsrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_d4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsrx_tb",
    "files": [
      "tb/dsrx_model.sv",
      "tb/dsrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=config",
      "+test=backpressure",
      "+test=overload",
      "+test=reset_core",
      "+test=reset_d4",
      "+test=reset_d2",
      "+test=phase",
      "+test=parser",
      "+test=admission",
      "+test=backpressure +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsrx_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel memory access controller with two-level arbitration"
    ]
  }
}
