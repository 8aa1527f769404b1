{
  "top": "mse_top",
  "files": [
    "build/deep/src/rtl/mse_pkg.sv",
    "build/deep/src/rtl/mse_sram_256x128.sv",
    "build/deep/src/rtl/mse_sram_256x64.sv",
    "build/deep/src/rtl/mse_byte_rotate.sv",
    "build/deep/src/rtl/mse_crc32c.sv",
    "build/deep/src/rtl/mse_stream_table.sv",
    "build/deep/src/rtl/mse_chunker.sv",
    "build/deep/src/rtl/mse_cpl_rx.sv",
    "build/deep/src/rtl/mse_reorder.sv",
    "build/deep/src/rtl/mse_realign.sv",
    "build/deep/src/rtl/mse_sender.sv",
    "build/deep/src/rtl/mse_ack_tracker.sv",
    "build/deep/src/rtl/mse_mbist.sv",
    "build/deep/src/rtl/mse_core.sv",
    "build/deep/src/rtl/mse_sync.sv",
    "build/deep/src/rtl/mse_reset_sync.sv",
    "build/deep/src/rtl/mse_icg.sv",
    "build/deep/src/rtl/mse_clamp.sv",
    "build/deep/src/rtl/mse_port_regs.sv",
    "build/deep/src/rtl/mse_apb_regs.sv",
    "build/deep/src/rtl/mse_cdc.sv",
    "build/deep/src/rtl/mse_pwr_ctrl.sv",
    "build/deep/src/rtl/mse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mse_tb",
    "files": [
      "build/deep/src/tb/mse_ref_pkg.sv",
      "build/deep/src/tb/mse_read_responder.sv",
      "build/deep/src/tb/mse_write_receiver.sv",
      "build/deep/src/tb/mse_test_pkg.sv",
      "build/deep/src/tb/mse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate511,rate1023,workload490,end_sustained",
      "+test=reset_clk,end_reset,cut_reset",
      "+test=reset_pclk,first_alone,reset_done",
      "+test=reset_sweep",
      "+test=power,end_power,cut_power,bank_resets,wr_fall",
      "+test=protocol,end_quarantine,ack_expiry",
      "+test=errors,end_order,end_prefix,end_two,end_late,bank_ends,end_behind",
      "+test=edges,end_zero,early_line",
      "+test=mbist",
      "+test=apb,end_max,bank_early",
      "+test=timeout,end_timeout,bank_tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "mse_core",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mse_top/setup.tcl",
    "sdc": [
      "constraints/mse_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
