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
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mse_core/setup.tcl", "sdc": ["constraints/mse_core.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
