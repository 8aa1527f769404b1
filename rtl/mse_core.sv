module mse_core
  import mse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CORE_CHAINS-1:0]    scan_in,
  output logic [CORE_CHAINS-1:0]    scan_out,

  // Link state from the strip
  input  logic                      link_up,

  // Descriptors and configuration
  input  logic                      desc_valid,
  input  logic [STREAM_W-1:0]       desc_stream,
  input  logic [ADDR_W-1:0]         desc_src,
  input  logic [ADDR_W-1:0]         desc_dst,
  input  logic [LEN_W-1:0]          desc_len,
  input  logic [FUNC_W-1:0]         desc_func,
  input  logic [TIMEOUT_W-1:0]      cfg_read_timeout,
  input  logic [TIMEOUT_W-1:0]      cfg_ack_timeout,
  input  logic                      mbist_start,

  // Status
  output logic [STREAMS-1:0]        stream_busy,
  output logic [STREAMS-1:0]        stream_error,
  output logic                      desc_reject,
  output logic                      protocol_error,
  output logic                      engine_idle,
  output logic                      mbist_busy,
  output logic                      mbist_done,
  output logic                      mbist_fail,

  // Read requests
  output logic                      rreq_valid,
  output logic [TAG_W-1:0]          rreq_tag,
  output logic [ADDR_W-1:0]         rreq_addr,
  output logic [9:0]                rreq_len,
  output logic [FUNC_W-1:0]         rreq_func,
  input  logic                      rreq_credit,

  // Completions
  input  logic                      cpl_valid,
  input  logic [TAG_W-1:0]          cpl_tag,
  input  logic [3:0]                cpl_beat,
  input  logic [1:0]                cpl_status,
  input  logic [BEAT_BITS-1:0]      cpl_data,
  input  logic [BEAT_BITS/8-1:0]    cpl_parity,
  output logic                      cpl_credit,

  // Writes
  output logic                      wr_valid,
  output logic                      wr_beat,
  output logic [SEQ_W-1:0]          wr_seq,
  output logic [ADDR_W-1:0]         wr_addr,
  output logic [FUNC_W-1:0]         wr_func,
  output logic                      wr_first,
  output logic                      wr_last,
  output logic                      wr_retry,
  output logic [BEAT_BITS-1:0]      wr_data,
  output logic [BEAT_BITS/8-1:0]    wr_be,
  output logic [BEAT_BITS/8-1:0]    wr_parity,
  output logic                      wr_crc_valid,
  output logic [5:0]                wr_crc_pos,
  output logic [31:0]               wr_crc,
  input  logic                      wr_credit,

  // Acknowledgments
  input  logic                      ack_valid,
  input  logic [63:0]               ack_data
);

endmodule
