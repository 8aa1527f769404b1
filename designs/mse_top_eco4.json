{
  "top": "mse_top",
  "files": [
    "build/eco4/src/rtl/mse_pkg.sv",
    "build/eco4/src/rtl/mse_sram_256x128.sv",
    "build/eco4/src/rtl/mse_sram_256x64.sv",
    "build/eco4/src/rtl/mse_byte_rotate.sv",
    "build/eco4/src/rtl/mse_crc32c.sv",
    "build/eco4/src/rtl/mse_stream_table.sv",
    "build/eco4/src/rtl/mse_chunker.sv",
    "build/eco4/src/rtl/mse_cpl_rx.sv",
    "build/eco4/src/rtl/mse_reorder.sv",
    "build/eco4/src/rtl/mse_realign.sv",
    "build/eco4/src/rtl/mse_sender.sv",
    "build/eco4/src/rtl/mse_ack_tracker.sv",
    "build/eco4/src/rtl/mse_mbist.sv",
    "build/eco4/src/rtl/mse_core.sv",
    "build/eco4/src/rtl/mse_sync.sv",
    "build/eco4/src/rtl/mse_reset_sync.sv",
    "build/eco4/src/rtl/mse_icg.sv",
    "build/eco4/src/rtl/mse_clamp.sv",
    "build/eco4/src/rtl/mse_port_regs.sv",
    "build/eco4/src/rtl/mse_apb_regs.sv",
    "build/eco4/src/rtl/mse_cdc.sv",
    "build/eco4/src/rtl/mse_pwr_ctrl.sv",
    "build/eco4/src/rtl/mse_top.sv"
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
      "build/eco4/src/tb/mse_ref_pkg.sv",
      "build/eco4/src/tb/mse_read_responder.sv",
      "build/eco4/src/tb/mse_write_receiver.sv",
      "build/eco4/src/tb/mse_test_pkg.sv",
      "build/eco4/src/tb/mse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate511,end_sustained",
      "+test=reset_clk,end_reset,cut_reset",
      "+test=reset_pclk,first_alone,reset_done",
      "+test=reset_sweep",
      "+test=power,end_power,cut_power,wr_fall",
      "+test=protocol,end_quarantine",
      "+test=errors,end_order,end_prefix,end_two,end_late,early_line",
      "+test=edges,end_zero",
      "+test=mbist",
      "+test=apb,end_max",
      "+test=timeout,end_timeout"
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
