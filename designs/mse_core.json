{
  "top": "mse_core",
  "files": [
    "rtl/mse_pkg.sv",
    "rtl/mse_sram_256x128.sv",
    "rtl/mse_sram_256x64.sv",
    "rtl/mse_byte_rotate.sv",
    "rtl/mse_crc32c.sv",
    "rtl/mse_stream_table.sv",
    "rtl/mse_chunker.sv",
    "rtl/mse_cpl_rx.sv",
    "rtl/mse_reorder.sv",
    "rtl/mse_realign.sv",
    "rtl/mse_sender.sv",
    "rtl/mse_ack_tracker.sv",
    "rtl/mse_mbist.sv",
    "rtl/mse_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mse_tb",
    "files": [
      "rtl/mse_sync.sv",
      "rtl/mse_reset_sync.sv",
      "rtl/mse_icg.sv",
      "rtl/mse_clamp.sv",
      "rtl/mse_port_regs.sv",
      "rtl/mse_apb_regs.sv",
      "rtl/mse_cdc.sv",
      "rtl/mse_pwr_ctrl.sv",
      "rtl/mse_top.sv",
      "tb/mse_ref_pkg.sv",
      "tb/mse_read_responder.sv",
      "tb/mse_write_receiver.sv",
      "tb/mse_test_pkg.sv",
      "tb/mse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_core",
    "plusargs": [
      "+test=workload",
      "+test=rate511",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_sweep",
      "+test=power",
      "+test=protocol",
      "+test=errors",
      "+test=edges",
      "+test=mbist",
      "+test=apb",
      "+test=timeout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mse_core/setup.tcl",
    "sdc": [
      "constraints/mse_core.sdc"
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
