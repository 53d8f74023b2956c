{
  "top": "copy_engine",
  "files": [
    "rtl/ce_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/cdc_fifo_64x64.sv",
    "rtl/lnk_tx.sv",
    "rtl/lnk_rx.sv",
    "rtl/link_port.sv",
    "rtl/dsc_intake.sv",
    "rtl/dsc_sched.sv",
    "rtl/chunker.sv",
    "rtl/link_select.sv",
    "rtl/rd_issue.sv",
    "rtl/resend_list.sv",
    "rtl/tx_stage.sv",
    "rtl/tx_path.sv",
    "rtl/rx_check.sv",
    "rtl/xfer_track.sv",
    "rtl/rx_gather.sv",
    "rtl/wr_issue.sv",
    "rtl/cpl_out.sv",
    "rtl/rx_path.sv",
    "rtl/csr_bank.sv",
    "rtl/ring_node.sv",
    "rtl/copy_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "copy_engine_tb",
    "files": [
      "tb/copy_engine_tb_pkg.sv",
      "tb/axi_memory.sv",
      "tb/link_partner.sv",
      "tb/scoreboard.sv",
      "tb/copy_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=retrain",
      "+test=backtoback",
      "+test=core_reset",
      "+test=lnk_reset",
      "+test=ring_reset",
      "+test=limits",
      "+test=errors",
      "+test=ring",
      "+test=select",
      "+test=reset_cases",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/copy_engine_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.888
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
