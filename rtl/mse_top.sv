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

  // Resets
  logic clk_rst_n;
  logic pclk_rst_n;

  mse_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  mse_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (pclk_rst_n)
  );

  // Partition outputs, before the clamps
  logic                     core_rreq_valid;
  logic [TAG_W-1:0]         core_rreq_tag;
  logic [ADDR_W-1:0]        core_rreq_addr;
  logic [9:0]               core_rreq_len;
  logic [FUNC_W-1:0]        core_rreq_func;
  logic                     core_cpl_credit;
  logic                     core_wr_valid;
  logic                     core_wr_beat;
  logic [SEQ_W-1:0]         core_wr_seq;
  logic [ADDR_W-1:0]        core_wr_addr;
  logic [FUNC_W-1:0]        core_wr_func;
  logic                     core_wr_first;
  logic                     core_wr_last;
  logic                     core_wr_retry;
  logic [BEAT_BITS-1:0]     core_wr_data;
  logic [BEAT_BITS/8-1:0]   core_wr_be;
  logic [BEAT_BITS/8-1:0]   core_wr_parity;
  logic                     core_wr_crc_valid;
  logic [5:0]               core_wr_crc_pos;
  logic [31:0]              core_wr_crc;
  logic [STREAMS-1:0]       core_stream_busy;
  logic [STREAMS-1:0]       core_stream_error;
  logic                     core_desc_reject;
  logic                     core_protocol_error;
  logic                     core_engine_idle;
  logic                     core_mbist_busy;
  logic                     core_mbist_done;
  logic                     core_mbist_fail;
  logic [CORE_CHAINS-1:0]   core_scan_out;

  // Partition outputs, clamped
  logic                     rreq_valid_c;
  logic [TAG_W-1:0]         rreq_tag_c;
  logic [ADDR_W-1:0]        rreq_addr_c;
  logic [9:0]               rreq_len_c;
  logic [FUNC_W-1:0]        rreq_func_c;
  logic                     cpl_credit_c;
  logic                     wr_valid_c;
  logic                     wr_beat_c;
  logic [SEQ_W-1:0]         wr_seq_c;
  logic [ADDR_W-1:0]        wr_addr_c;
  logic [FUNC_W-1:0]        wr_func_c;
  logic                     wr_first_c;
  logic                     wr_last_c;
  logic                     wr_retry_c;
  logic [BEAT_BITS-1:0]     wr_data_c;
  logic [BEAT_BITS/8-1:0]   wr_be_c;
  logic [BEAT_BITS/8-1:0]   wr_parity_c;
  logic                     wr_crc_valid_c;
  logic [5:0]               wr_crc_pos_c;
  logic [31:0]              wr_crc_c;
  logic [STREAMS-1:0]       stream_busy_c;
  logic [STREAMS-1:0]       stream_error_c;
  logic                     desc_reject_c;
  logic                     protocol_error_c;
  logic                     engine_idle_c;
  logic                     mbist_busy_c;
  logic                     mbist_done_c;
  logic                     mbist_fail_c;

  // Partition inputs
  logic                     core_clk;
  logic                     core_rst_n;
  logic                     core_rreq_credit;
  logic                     core_cpl_valid;
  logic [TAG_W-1:0]         core_cpl_tag;
  logic [3:0]               core_cpl_beat;
  logic [1:0]               core_cpl_status;
  logic [BEAT_BITS-1:0]     core_cpl_data;
  logic [BEAT_BITS/8-1:0]   core_cpl_parity;
  logic                     core_wr_credit;
  logic                     core_ack_valid;
  logic [63:0]              core_ack_data;
  logic                     desc_valid;
  logic [STREAM_W-1:0]      desc_stream;
  logic [ADDR_W-1:0]        desc_src;
  logic [ADDR_W-1:0]        desc_dst;
  logic [LEN_W-1:0]         desc_len;
  logic [FUNC_W-1:0]        desc_func;
  logic                     mbist_start;
  logic [TIMEOUT_W-1:0]     cfg_read_timeout;
  logic [TIMEOUT_W-1:0]     cfg_ack_timeout;

  // Strip
  logic                     clamp_n;
  logic                     link_up;
  logic                     rail_on;
  logic                     abort;
  logic                     cpl_idle_q;
  logic                     ack_idle_q;

  // Power controller
  mse_pwr_ctrl u_pwr_ctrl (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .pwr_off_req (pwr_off_req),
    .pwr_good    (pwr_good),
    .pwr_off_ack (pwr_off_ack),
    .pwr_idle    (pwr_idle),
    .cpl_idle    (cpl_idle_q),
    .ack_idle    (ack_idle_q),
    .stream_busy (stream_busy_c),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .clamp_n     (clamp_n),
    .link_up     (link_up),
    .rail_on     (rail_on),
    .abort       (abort)
  );

  // Switched partition
  mse_core u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[CORE_CHAINS+STRIP_CHAINS-1:STRIP_CHAINS]),
    .scan_out         (core_scan_out),
    .link_up          (link_up),
    .desc_valid       (desc_valid),
    .desc_stream      (desc_stream),
    .desc_src         (desc_src),
    .desc_dst         (desc_dst),
    .desc_len         (desc_len),
    .desc_func        (desc_func),
    .cfg_read_timeout (cfg_read_timeout),
    .cfg_ack_timeout  (cfg_ack_timeout),
    .mbist_start      (mbist_start),
    .stream_busy      (core_stream_busy),
    .stream_error     (core_stream_error),
    .desc_reject      (core_desc_reject),
    .protocol_error   (core_protocol_error),
    .engine_idle      (core_engine_idle),
    .mbist_busy       (core_mbist_busy),
    .mbist_done       (core_mbist_done),
    .mbist_fail       (core_mbist_fail),
    .rreq_valid       (core_rreq_valid),
    .rreq_tag         (core_rreq_tag),
    .rreq_addr        (core_rreq_addr),
    .rreq_len         (core_rreq_len),
    .rreq_func        (core_rreq_func),
    .rreq_credit      (core_rreq_credit),
    .cpl_valid        (core_cpl_valid),
    .cpl_tag          (core_cpl_tag),
    .cpl_beat         (core_cpl_beat),
    .cpl_status       (core_cpl_status),
    .cpl_data         (core_cpl_data),
    .cpl_parity       (core_cpl_parity),
    .cpl_credit       (core_cpl_credit),
    .wr_valid         (core_wr_valid),
    .wr_beat          (core_wr_beat),
    .wr_seq           (core_wr_seq),
    .wr_addr          (core_wr_addr),
    .wr_func          (core_wr_func),
    .wr_first         (core_wr_first),
    .wr_last          (core_wr_last),
    .wr_retry         (core_wr_retry),
    .wr_data          (core_wr_data),
    .wr_be            (core_wr_be),
    .wr_parity        (core_wr_parity),
    .wr_crc_valid     (core_wr_crc_valid),
    .wr_crc_pos       (core_wr_crc_pos),
    .wr_crc           (core_wr_crc),
    .wr_credit        (core_wr_credit),
    .ack_valid        (core_ack_valid),
    .ack_data         (core_ack_data)
  );

  // Clamps on every partition output
  mse_clamp #(
    .WIDTH (1 + TAG_W + ADDR_W + 10 + FUNC_W)
  ) u_clamp_rreq (
    .d       ({core_rreq_valid, core_rreq_tag, core_rreq_addr, core_rreq_len, core_rreq_func}),
    .clamp_n (clamp_n),
    .q       ({rreq_valid_c, rreq_tag_c, rreq_addr_c, rreq_len_c, rreq_func_c})
  );

  mse_clamp #(
    .WIDTH (1)
  ) u_clamp_cpl (
    .d       (core_cpl_credit),
    .clamp_n (clamp_n),
    .q       (cpl_credit_c)
  );

  mse_clamp #(
    .WIDTH (6 + SEQ_W + ADDR_W + FUNC_W + BEAT_BITS + BEAT_BITS / 4 + 6 + 32)
  ) u_clamp_wr (
    .d       ({core_wr_valid, core_wr_beat, core_wr_seq, core_wr_addr, core_wr_func, core_wr_first,
               core_wr_last, core_wr_retry, core_wr_data, core_wr_be, core_wr_parity,
               core_wr_crc_valid, core_wr_crc_pos, core_wr_crc}),
    .clamp_n (clamp_n),
    .q       ({wr_valid_c, wr_beat_c, wr_seq_c, wr_addr_c, wr_func_c, wr_first_c,
               wr_last_c, wr_retry_c, wr_data_c, wr_be_c, wr_parity_c,
               wr_crc_valid_c, wr_crc_pos_c, wr_crc_c})
  );

  mse_clamp #(
    .WIDTH (2 * STREAMS + 6)
  ) u_clamp_status (
    .d       ({core_stream_busy, core_stream_error, core_desc_reject, core_protocol_error,
               core_engine_idle, core_mbist_busy, core_mbist_done, core_mbist_fail}),
    .clamp_n (clamp_n),
    .q       ({stream_busy_c, stream_error_c, desc_reject_c, protocol_error_c,
               engine_idle_c, mbist_busy_c, mbist_done_c, mbist_fail_c})
  );

  // The partition's chains end on flops without a reset, so their outputs are
  // held low outside test mode as well as while the rail is off
  mse_clamp #(
    .WIDTH (CORE_CHAINS)
  ) u_clamp_scan (
    .d       (core_scan_out),
    .clamp_n (test_mode),
    .q       (scan_out[CORE_CHAINS+STRIP_CHAINS-1:STRIP_CHAINS])
  );

  // The strip's own chains are stitched in the layout
  assign scan_out[STRIP_CHAINS-1:0] = '0;

  // Strip chain inputs, connected by scan insertion
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in[STRIP_CHAINS-1:0];

  // Port boundary flops
  mse_port_regs u_port_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .link_up           (link_up),
    .core_rreq_valid   (rreq_valid_c),
    .core_rreq_tag     (rreq_tag_c),
    .core_rreq_addr    (rreq_addr_c),
    .core_rreq_len     (rreq_len_c),
    .core_rreq_func    (rreq_func_c),
    .core_rreq_credit  (core_rreq_credit),
    .rreq_valid        (rreq_valid),
    .rreq_tag          (rreq_tag),
    .rreq_addr         (rreq_addr),
    .rreq_len          (rreq_len),
    .rreq_func         (rreq_func),
    .rreq_credit       (rreq_credit),
    .rreq_up           (rreq_up),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .cpl_beat          (cpl_beat),
    .cpl_status        (cpl_status),
    .cpl_data          (cpl_data),
    .cpl_parity        (cpl_parity),
    .cpl_idle          (cpl_idle),
    .cpl_credit        (cpl_credit),
    .cpl_up            (cpl_up),
    .core_cpl_valid    (core_cpl_valid),
    .core_cpl_tag      (core_cpl_tag),
    .core_cpl_beat     (core_cpl_beat),
    .core_cpl_status   (core_cpl_status),
    .core_cpl_data     (core_cpl_data),
    .core_cpl_parity   (core_cpl_parity),
    .cpl_idle_q        (cpl_idle_q),
    .core_cpl_credit   (cpl_credit_c),
    .core_wr_valid     (wr_valid_c),
    .core_wr_beat      (wr_beat_c),
    .core_wr_seq       (wr_seq_c),
    .core_wr_addr      (wr_addr_c),
    .core_wr_func      (wr_func_c),
    .core_wr_first     (wr_first_c),
    .core_wr_last      (wr_last_c),
    .core_wr_retry     (wr_retry_c),
    .core_wr_data      (wr_data_c),
    .core_wr_be        (wr_be_c),
    .core_wr_parity    (wr_parity_c),
    .core_wr_crc_valid (wr_crc_valid_c),
    .core_wr_crc_pos   (wr_crc_pos_c),
    .core_wr_crc       (wr_crc_c),
    .core_wr_credit    (core_wr_credit),
    .wr_valid          (wr_valid),
    .wr_beat           (wr_beat),
    .wr_seq            (wr_seq),
    .wr_addr           (wr_addr),
    .wr_func           (wr_func),
    .wr_first          (wr_first),
    .wr_last           (wr_last),
    .wr_retry          (wr_retry),
    .wr_data           (wr_data),
    .wr_be             (wr_be),
    .wr_parity         (wr_parity),
    .wr_crc_valid      (wr_crc_valid),
    .wr_crc_pos        (wr_crc_pos),
    .wr_crc            (wr_crc),
    .wr_credit         (wr_credit),
    .wr_up             (wr_up),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_idle          (ack_idle),
    .ack_up            (ack_up),
    .core_ack_valid    (core_ack_valid),
    .core_ack_data     (core_ack_data),
    .ack_idle_q        (ack_idle_q)
  );

  // APB registers and the crossings
  logic                     cmd_launch;
  logic                     cmd_mbist;
  logic [STREAM_W-1:0]      cmd_stream;
  logic [ADDR_W-1:0]        cmd_src;
  logic [ADDR_W-1:0]        cmd_dst;
  logic [LEN_W-1:0]         cmd_len;
  logic [FUNC_W-1:0]        cmd_func;
  logic                     cmd_pending;
  logic [TIMEOUT_W-1:0]     read_timeout;
  logic [TIMEOUT_W-1:0]     ack_timeout;
  logic [STREAMS-1:0]       status_stream_busy;
  logic                     status_link_up;
  logic                     status_rail_on;
  logic                     status_engine_idle;
  logic                     status_mbist_busy;
  logic                     status_mbist_done;
  logic                     status_mbist_fail;
  logic [STREAMS-1:0]       event_stream_done;
  logic [STREAMS-1:0]       event_stream_error;
  logic                     event_mbist_done;
  logic                     event_protocol_error;
  logic                     event_reject;

  mse_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .rst_n                (pclk_rst_n),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .paddr                (apb_paddr),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pslverr              (apb_pslverr),
    .irq                  (irq),
    .cmd_launch           (cmd_launch),
    .cmd_mbist            (cmd_mbist),
    .cmd_stream           (cmd_stream),
    .cmd_src              (cmd_src),
    .cmd_dst              (cmd_dst),
    .cmd_len              (cmd_len),
    .cmd_func             (cmd_func),
    .cmd_pending          (cmd_pending),
    .read_timeout         (read_timeout),
    .ack_timeout          (ack_timeout),
    .status_stream_busy   (status_stream_busy),
    .status_link_up       (status_link_up),
    .status_rail_on       (status_rail_on),
    .status_engine_idle   (status_engine_idle),
    .status_mbist_busy    (status_mbist_busy),
    .status_mbist_done    (status_mbist_done),
    .status_mbist_fail    (status_mbist_fail),
    .event_stream_done    (event_stream_done),
    .event_stream_error   (event_stream_error),
    .event_mbist_done     (event_mbist_done),
    .event_protocol_error (event_protocol_error),
    .event_reject         (event_reject)
  );

  assign apb_pready = 1'b1;

  mse_cdc u_cdc (
    .pclk                 (pclk),
    .prst_n               (pclk_rst_n),
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .cmd_launch           (cmd_launch),
    .cmd_mbist            (cmd_mbist),
    .cmd_stream           (cmd_stream),
    .cmd_src              (cmd_src),
    .cmd_dst              (cmd_dst),
    .cmd_len              (cmd_len),
    .cmd_func             (cmd_func),
    .cmd_pending          (cmd_pending),
    .read_timeout         (read_timeout),
    .ack_timeout          (ack_timeout),
    .status_stream_busy   (status_stream_busy),
    .status_link_up       (status_link_up),
    .status_rail_on       (status_rail_on),
    .status_engine_idle   (status_engine_idle),
    .status_mbist_busy    (status_mbist_busy),
    .status_mbist_done    (status_mbist_done),
    .status_mbist_fail    (status_mbist_fail),
    .event_stream_done    (event_stream_done),
    .event_stream_error   (event_stream_error),
    .event_mbist_done     (event_mbist_done),
    .event_protocol_error (event_protocol_error),
    .event_reject         (event_reject),
    .link_up              (link_up),
    .rail_on              (rail_on),
    .abort                (abort),
    .stream_busy          (stream_busy_c),
    .stream_error         (stream_error_c),
    .desc_reject          (desc_reject_c),
    .protocol_error       (protocol_error_c),
    .engine_idle          (engine_idle_c),
    .mbist_busy           (mbist_busy_c),
    .mbist_done           (mbist_done_c),
    .mbist_fail           (mbist_fail_c),
    .desc_valid           (desc_valid),
    .desc_stream          (desc_stream),
    .desc_src             (desc_src),
    .desc_dst             (desc_dst),
    .desc_len             (desc_len),
    .desc_func            (desc_func),
    .mbist_start          (mbist_start),
    .cfg_read_timeout     (cfg_read_timeout),
    .cfg_ack_timeout      (cfg_ack_timeout)
  );

endmodule
