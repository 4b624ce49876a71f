{
  "top": "uhp_chip",
  "files": [
    "rtl/uhp_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inv.sv",
    "rtl/clock_mux.sv",
    "rtl/eth_deframer.sv",
    "rtl/eth_framer.sv",
    "rtl/port_control.sv",
    "rtl/proxy_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_sp.sv",
    "rtl/sram_tp.sv",
    "rtl/sync_bit.sv",
    "rtl/uhp_chip.sv",
    "rtl/uhp_core.sv",
    "rtl/usb_phy.sv",
    "rtl/utmi_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "net_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "net_ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_utmi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "usb_phy",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
