{
  "top": "oyonnax",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/rx_fifo.sv",
    "rtl/dfe_tap.sv",
    "rtl/dfe.sv",
    "rtl/bmu.sv",
    "rtl/acs.sv",
    "rtl/best_state.sv",
    "rtl/traceback.sv",
    "rtl/demapper.sv",
    "rtl/tx_out.sv",
    "rtl/spi_slave.sv",
    "rtl/csr.sv",
    "rtl/revision.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist.sv",
    "rtl/oyonnax_core.sv",
    "rtl/oyonnax.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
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
    "top": "oyonnax_tb",
    "files": [
      "tb/rx_source.sv",
      "tb/tx_receiver.sv",
      "tb/spi_master.sv",
      "tb/jtag_driver.sv",
      "tb/oyonnax_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=qam512",
      "+test=burst",
      "+test=stall",
      "+test=rst_pin",
      "+test=rst_soft",
      "+test=rst_tap",
      "+test=rst_all",
      "+test=spi",
      "+test=bist",
      "+test=slip",
      "+test=points"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcm.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
