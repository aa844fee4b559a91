{
  "top": "stx",
  "files": [
    "rtl/stx_pkg.sv",
    "rtl/stx_code_pkg.sv",
    "rtl/stx_sync.sv",
    "rtl/stx_reset_sync.sv",
    "rtl/stx_clock_gate.sv",
    "rtl/stx_sram_256x32.sv",
    "rtl/stx_echo_bank.sv",
    "rtl/stx_echo.sv",
    "rtl/stx_lane_rx.sv",
    "rtl/stx_lane_tx.sv",
    "rtl/stx_lane.sv",
    "rtl/stx_dpll.sv",
    "rtl/stx_quad.sv",
    "rtl/stx_time.sv",
    "rtl/stx_regs.sv",
    "rtl/stx_ahb_bridge.sv",
    "rtl/stx.sv"
  ],
  "inc": [],
  "defines": {
    "STX_DPLL_CHANNELS": "3"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "stx_tb",
    "files": [
      "tb/stx_model_pkg.sv",
      "tb/stx_line_card.sv",
      "tb/stx_ahb_master.sv",
      "tb/stx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=lane_errors",
      "+test=lane_enable",
      "+test=gating",
      "+test=gains",
      "+test=dpll",
      "+test=relink",
      "+test=tx",
      "+test=ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/stx_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
