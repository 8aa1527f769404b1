module mse_top
  import mse_pkg::*;
(
  // Read requests
  output logic                      rreq_valid,
  output logic [TAG_W-1:0]          rreq_tag,
  output logic [ADDR_W-1:0]         rreq_addr,
  output logic [9:0]                rreq_len,
  output logic [FUNC_W-1:0]         rreq_func,
  input  logic                      rreq_credit,
  output logic                      rreq_up,

  // Completions
  input  logic                      cpl_valid,
  input  logic [TAG_W-1:0]          cpl_tag,
  input  logic [3:0]                cpl_beat,
  input  logic [1:0]                cpl_status,
  input  logic [BEAT_BITS-1:0]      cpl_data,
  input  logic [BEAT_BITS/8-1:0]    cpl_parity,
  input  logic                      cpl_idle,
  output logic                      cpl_credit,
  output logic                      cpl_up,

  // Core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // APB target
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      irq,

  // Power manager
  input  logic                      pwr_off_req,
  input  logic                      pwr_good,
  output logic                      pwr_off_ack,
  output logic                      pwr_idle,

  // Test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CORE_CHAINS+STRIP_CHAINS-1:0] scan_in,
  output logic [CORE_CHAINS+STRIP_CHAINS-1:0] scan_out,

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
  output logic                      wr_up,

  // Acknowledgments
  input  logic                      ack_valid,
  input  logic [63:0]               ack_data,
  input  logic                      ack_idle,
  output logic                      ack_up
);

endmodule
