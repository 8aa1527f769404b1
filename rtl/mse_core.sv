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

  // Partition edge: inputs

  logic                    reset_edge_n;
  logic                    reset_n;
  logic                    link_up_q;
  logic                    desc_valid_q;
  logic [STREAM_W-1:0]     desc_stream_q;
  logic [ADDR_W-1:0]       desc_src_q;
  logic [ADDR_W-1:0]       desc_dst_q;
  logic [LEN_W-1:0]        desc_len_q;
  logic [FUNC_W-1:0]       desc_func_q;
  logic [TIMEOUT_W-1:0]    cfg_read_timeout_q;
  logic [TIMEOUT_W-1:0]    cfg_ack_timeout_q;
  logic                    mbist_start_q;
  logic                    rreq_credit_q;
  logic                    cpl_valid_q;
  logic [TAG_W-1:0]        cpl_tag_q;
  logic [3:0]              cpl_beat_q;
  logic [1:0]              cpl_status_q;
  logic [BEAT_BITS-1:0]    cpl_data_q;
  logic [BEAT_BITS/8-1:0]  cpl_parity_q;
  logic                    wr_credit_q;
  logic                    ack_valid_q;
  logic [63:0]             ack_data_q;

  // The reset is registered twice: once at the edge and once more so that
  // the tree behind it has a whole cycle.
  always_ff @(posedge clk) begin
    reset_edge_n <= rst_n;
    reset_n <= reset_edge_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_edge_n) begin
      link_up_q <= 1'b0;
      desc_valid_q <= 1'b0;
      mbist_start_q <= 1'b0;
      rreq_credit_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      wr_credit_q <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
      desc_valid_q <= desc_valid;
      mbist_start_q <= mbist_start;
      rreq_credit_q <= rreq_credit;
      cpl_valid_q <= cpl_valid;
      wr_credit_q <= wr_credit;
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_stream_q <= desc_stream;
    desc_src_q <= desc_src;
    desc_dst_q <= desc_dst;
    desc_len_q <= desc_len;
    desc_func_q <= desc_func;
    cfg_read_timeout_q <= cfg_read_timeout;
    cfg_ack_timeout_q <= cfg_ack_timeout;
    cpl_tag_q <= cpl_tag;
    cpl_beat_q <= cpl_beat;
    cpl_status_q <= cpl_status;
    cpl_data_q <= cpl_data;
    cpl_parity_q <= cpl_parity;
    ack_data_q <= ack_data;
  end

  // Stream table

  logic                         load_valid;
  logic [STREAM_W-1:0]          load_stream;
  logic [ADDR_W-1:0]            load_src;
  logic [ADDR_W-1:0]            load_dst;
  logic [LEN_W-1:0]             load_len;
  logic [FUNC_W-1:0]            load_func;
  logic [STREAMS-1:0]           stream_issue;
  logic [STREAMS-1:0]           stream_mark;
  logic [STREAMS*ADDR_W-1:0]    cursor_src;
  logic [STREAMS*LEN_W-1:0]     cursor_rem;
  logic [STREAMS*FUNC_W-1:0]    cursor_func;
  logic                         advance_valid;
  logic [STREAM_W-1:0]          advance_stream;
  logic                         advance_last;
  logic [ADDR_W-1:0]            advance_src;
  logic [LEN_W-1:0]             advance_rem;
  logic                         mark_valid;
  logic [STREAM_W-1:0]          mark_stream;
  logic [STREAMS-1:0]           read_fail;
  logic                         done_valid;
  logic [STREAM_W-1:0]          done_stream;
  logic                         done_error;
  logic [STREAMS-1:0]           table_busy;
  logic [STREAMS-1:0]           table_error;
  logic                         table_reject;
  logic                         table_idle;
  logic                         mbist_running;

  // Descriptors are refused while MBIST owns the windows.
  logic                         desc_accept;
  logic                         desc_blocked;

  assign desc_accept = desc_valid_q & ~mbist_running;
  assign desc_blocked = desc_valid_q & mbist_running;

  mse_stream_table u_stream_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .desc_valid     (desc_accept),
    .desc_stream    (desc_stream_q),
    .desc_src       (desc_src_q),
    .desc_dst       (desc_dst_q),
    .desc_len       (desc_len_q),
    .desc_func      (desc_func_q),
    .load_valid     (load_valid),
    .load_stream    (load_stream),
    .load_src       (load_src),
    .load_dst       (load_dst),
    .load_len       (load_len),
    .load_func      (load_func),
    .stream_issue   (stream_issue),
    .stream_mark    (stream_mark),
    .cursor_src     (cursor_src),
    .cursor_rem     (cursor_rem),
    .cursor_func    (cursor_func),
    .advance_valid  (advance_valid),
    .advance_stream (advance_stream),
    .advance_last   (advance_last),
    .advance_src    (advance_src),
    .advance_rem    (advance_rem),
    .mark_valid     (mark_valid),
    .mark_stream    (mark_stream),
    .read_fail      (read_fail),
    .done_valid     (done_valid),
    .done_stream    (done_stream),
    .done_error     (done_error),
    .stream_busy    (table_busy),
    .stream_error   (table_error),
    .desc_reject    (table_reject),
    .idle           (table_idle)
  );

  // Chunker

  logic [TAGS-1:0]              tag_free;
  logic                         push_valid;
  logic                         push_marker;
  logic [TAG_W-1:0]             push_tag;
  logic [STREAM_W-1:0]          push_stream;
  logic [8:0]                   push_start;
  logic [8:0]                   push_end;
  logic                         push_stream_last;
  logic                         rreq_valid_d;
  logic [TAG_W-1:0]             rreq_tag_d;
  logic [ADDR_W-1:0]            rreq_addr_d;
  logic [9:0]                   rreq_len_d;
  logic [FUNC_W-1:0]            rreq_func_d;

  mse_chunker u_chunker (
    .clk              (clk),
    .rst_n            (reset_n),
    .link_up          (link_up_q),
    .stream_issue     (stream_issue),
    .stream_mark      (stream_mark),
    .cursor_src       (cursor_src),
    .cursor_rem       (cursor_rem),
    .cursor_func      (cursor_func),
    .advance_valid    (advance_valid),
    .advance_stream   (advance_stream),
    .advance_last     (advance_last),
    .advance_src      (advance_src),
    .advance_rem      (advance_rem),
    .mark_valid       (mark_valid),
    .mark_stream      (mark_stream),
    .tag_free         (tag_free),
    .push_valid       (push_valid),
    .push_marker      (push_marker),
    .push_tag         (push_tag),
    .push_stream      (push_stream),
    .push_start       (push_start),
    .push_end         (push_end),
    .push_stream_last (push_stream_last),
    .rreq_valid       (rreq_valid_d),
    .rreq_tag         (rreq_tag_d),
    .rreq_addr        (rreq_addr_d),
    .rreq_len         (rreq_len_d),
    .rreq_func        (rreq_func_d),
    .rreq_credit      (rreq_credit_q)
  );

  // Completion receiver

  logic                         write_phase;
  logic [TAGS-1:0]              tag_open;
  logic [TAGS-1:0]              tag_quar;
  logic [TAGS*3-1:0]            tag_first_line;
  logic [TAGS*3-1:0]            tag_last_line;
  logic [WINDOW_LINES-1:0]      slot_filled;
  logic                         line_write;
  logic [SLOT_W-1:0]            line_slot;
  logic [LINE_BITS-1:0]         line_data;
  logic                         line_fail;
  logic [TAG_W-1:0]             line_fail_tag;
  logic                         cpl_credit_d;
  logic                         cpl_protocol_error;

  mse_cpl_rx u_cpl_rx (
    .clk            (clk),
    .rst_n          (reset_n),
    .link_up        (link_up_q),
    .cpl_valid      (cpl_valid_q),
    .cpl_tag        (cpl_tag_q),
    .cpl_beat       (cpl_beat_q),
    .cpl_status     (cpl_status_q),
    .cpl_data       (cpl_data_q),
    .cpl_parity     (cpl_parity_q),
    .cpl_credit     (cpl_credit_d),
    .protocol_error (cpl_protocol_error),
    .write_phase    (write_phase),
    .tag_open       (tag_open),
    .tag_quar       (tag_quar),
    .tag_first_line (tag_first_line),
    .tag_last_line  (tag_last_line),
    .slot_filled    (slot_filled),
    .line_write     (line_write),
    .line_slot      (line_slot),
    .line_data      (line_data),
    .line_fail      (line_fail),
    .line_fail_tag  (line_fail_tag)
  );

  // Reorder window

  logic                         rl_valid;
  logic                         rl_ready;
  logic [LINE_BITS-1:0]         rl_data;
  logic [STREAM_W-1:0]          rl_stream;
  logic [5:0]                   rl_head;
  logic [5:0]                   rl_tail;
  logic                         rl_chunk_first;
  logic                         rl_chunk_last;
  logic                         rl_stream_last;
  logic                         rl_poison;
  logic                         rl_marker;
  logic                         rl_error;
  logic                         bist_en;
  logic                         bist_ce;
  logic                         bist_we;
  logic [7:0]                   bist_addr;
  logic [127:0]                 bist_wdata;
  logic [LINE_BITS-1:0]         reorder_bist_rdata;
  logic [LINE_BITS+63:0]        sender_bist_rdata;
  logic                         reorder_idle;

  mse_reorder u_reorder (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_read_timeout (cfg_read_timeout_q),
    .push_valid       (push_valid),
    .push_marker      (push_marker),
    .push_tag         (push_tag),
    .push_stream      (push_stream),
    .push_start       (push_start),
    .push_end         (push_end),
    .push_stream_last (push_stream_last),
    .tag_free         (tag_free),
    .read_fail        (read_fail),
    .write_phase      (write_phase),
    .tag_open         (tag_open),
    .tag_quar         (tag_quar),
    .tag_first_line   (tag_first_line),
    .tag_last_line    (tag_last_line),
    .slot_filled      (slot_filled),
    .line_write       (line_write),
    .line_slot        (line_slot),
    .line_data        (line_data),
    .line_fail        (line_fail),
    .line_fail_tag    (line_fail_tag),
    .rl_valid         (rl_valid),
    .rl_ready         (rl_ready),
    .rl_data          (rl_data),
    .rl_stream        (rl_stream),
    .rl_head          (rl_head),
    .rl_tail          (rl_tail),
    .rl_chunk_first   (rl_chunk_first),
    .rl_chunk_last    (rl_chunk_last),
    .rl_stream_last   (rl_stream_last),
    .rl_poison        (rl_poison),
    .rl_marker        (rl_marker),
    .rl_error         (rl_error),
    .bist_en          (bist_en),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata       (reorder_bist_rdata),
    .idle             (reorder_idle)
  );

  // Realigner

  logic                         sd_valid;
  logic                         sd_ready;
  logic [LINE_BITS-1:0]         sd_data;
  logic [5:0]                   sd_start;
  logic [5:0]                   sd_end;
  logic [STREAM_W-1:0]          sd_stream;
  logic [LINE_ADDR_W-1:0]       sd_line;
  logic                         sd_first;
  logic                         sd_last;
  logic                         sd_chunk_end;
  logic [31:0]                  sd_crc;
  logic                         sd_token;
  logic                         sd_error;

  mse_realign u_realign (
    .clk            (clk),
    .rst_n          (reset_n),
    .load_valid     (load_valid),
    .load_stream    (load_stream),
    .load_src       (load_src),
    .load_dst       (load_dst),
    .load_len       (load_len),
    .load_func      (load_func),
    .rl_valid       (rl_valid),
    .rl_ready       (rl_ready),
    .rl_data        (rl_data),
    .rl_stream      (rl_stream),
    .rl_head        (rl_head),
    .rl_tail        (rl_tail),
    .rl_chunk_first (rl_chunk_first),
    .rl_chunk_last  (rl_chunk_last),
    .rl_stream_last (rl_stream_last),
    .rl_poison      (rl_poison),
    .rl_marker      (rl_marker),
    .rl_error       (rl_error),
    .sd_valid       (sd_valid),
    .sd_ready       (sd_ready),
    .sd_data        (sd_data),
    .sd_start       (sd_start),
    .sd_end         (sd_end),
    .sd_stream      (sd_stream),
    .sd_line        (sd_line),
    .sd_first       (sd_first),
    .sd_last        (sd_last),
    .sd_chunk_end   (sd_chunk_end),
    .sd_crc         (sd_crc),
    .sd_token       (sd_token),
    .sd_error       (sd_error)
  );

  // Sender and ack tracker

  logic                         wr_valid_d;
  logic                         wr_beat_d;
  logic [SEQ_W-1:0]             wr_seq_d;
  logic [ADDR_W-1:0]            wr_addr_d;
  logic [FUNC_W-1:0]            wr_func_d;
  logic                         wr_first_d;
  logic                         wr_last_d;
  logic                         wr_retry_d;
  logic [BEAT_BITS-1:0]         wr_data_d;
  logic [BEAT_BITS/8-1:0]       wr_be_d;
  logic [BEAT_BITS/8-1:0]       wr_parity_d;
  logic                         wr_crc_valid_d;
  logic [5:0]                   wr_crc_pos_d;
  logic [31:0]                  wr_crc_d;
  logic [SEQ_W-1:0]             next_seq;
  logic                         window_full;
  logic                         retry_valid;
  logic [SEQ_W-1:0]             retry_seq;
  logic                         send_new;
  logic                         send_retry;
  logic                         end_valid;
  logic [STREAM_W-1:0]          end_stream;
  logic                         end_error;
  logic                         sender_idle;
  logic                         ack_protocol_error;
  logic                         ack_idle;
  logic                         engine_idle_d;

  mse_sender u_sender (
    .clk          (clk),
    .rst_n        (reset_n),
    .link_up      (link_up_q),
    .load_valid   (load_valid),
    .load_stream  (load_stream),
    .load_src     (load_src),
    .load_dst     (load_dst),
    .load_len     (load_len),
    .load_func    (load_func),
    .sd_valid     (sd_valid),
    .sd_ready     (sd_ready),
    .sd_data      (sd_data),
    .sd_start     (sd_start),
    .sd_end       (sd_end),
    .sd_stream    (sd_stream),
    .sd_line      (sd_line),
    .sd_first     (sd_first),
    .sd_last      (sd_last),
    .sd_chunk_end (sd_chunk_end),
    .sd_crc       (sd_crc),
    .sd_token     (sd_token),
    .sd_error     (sd_error),
    .wr_valid     (wr_valid_d),
    .wr_beat      (wr_beat_d),
    .wr_seq       (wr_seq_d),
    .wr_addr      (wr_addr_d),
    .wr_func      (wr_func_d),
    .wr_first     (wr_first_d),
    .wr_last      (wr_last_d),
    .wr_retry     (wr_retry_d),
    .wr_data      (wr_data_d),
    .wr_be        (wr_be_d),
    .wr_parity    (wr_parity_d),
    .wr_crc_valid (wr_crc_valid_d),
    .wr_crc_pos   (wr_crc_pos_d),
    .wr_crc       (wr_crc_d),
    .wr_credit    (wr_credit_q),
    .next_seq     (next_seq),
    .window_full  (window_full),
    .retry_valid  (retry_valid),
    .retry_seq    (retry_seq),
    .send_new     (send_new),
    .send_retry   (send_retry),
    .end_valid    (end_valid),
    .end_stream   (end_stream),
    .end_error    (end_error),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (sender_bist_rdata),
    .idle         (sender_idle)
  );

  mse_ack_tracker u_ack_tracker (
    .clk             (clk),
    .rst_n           (reset_n),
    .link_up         (link_up_q),
    .cfg_ack_timeout (cfg_ack_timeout_q),
    .ack_valid       (ack_valid_q),
    .ack_data        (ack_data_q),
    .send_new        (send_new),
    .send_retry      (send_retry),
    .end_valid       (end_valid),
    .end_stream      (end_stream),
    .end_error       (end_error),
    .next_seq        (next_seq),
    .window_full     (window_full),
    .retry_valid     (retry_valid),
    .retry_seq       (retry_seq),
    .done_valid      (done_valid),
    .done_stream     (done_stream),
    .done_error      (done_error),
    .protocol_error  (ack_protocol_error),
    .idle            (ack_idle)
  );

  // Engine idle

  // MBIST may start only when nothing is in flight and no descriptor
  // arrives in the same cycle.
  assign engine_idle_d = table_idle & reorder_idle & sender_idle & ack_idle;

  // MBIST

  logic                         mbist_busy_d;
  logic                         mbist_done_d;
  logic                         mbist_fail_d;
  logic                         mbist_reject;

  mse_mbist u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (mbist_start_q),
    .engine_idle   (engine_idle_d & ~desc_valid_q),
    .busy          (mbist_busy_d),
    .done          (mbist_done_d),
    .fail          (mbist_fail_d),
    .reject        (mbist_reject),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .reorder_rdata (reorder_bist_rdata),
    .sender_rdata  (sender_bist_rdata)
  );

  assign mbist_running = mbist_busy_d;

  // Partition edge: outputs

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_busy <= '0;
      stream_error <= '0;
      desc_reject <= 1'b0;
      protocol_error <= 1'b0;
      engine_idle <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      rreq_valid <= 1'b0;
      cpl_credit <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      stream_busy <= table_busy;
      stream_error <= table_error;
      desc_reject <= table_reject | desc_blocked | mbist_reject;
      protocol_error <= cpl_protocol_error | ack_protocol_error;
      engine_idle <= engine_idle_d;
      mbist_busy <= mbist_busy_d;
      mbist_done <= mbist_done_d;
      mbist_fail <= mbist_fail_d;
      rreq_valid <= rreq_valid_d;
      cpl_credit <= cpl_credit_d;
      wr_valid <= wr_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    rreq_tag <= rreq_tag_d;
    rreq_addr <= rreq_addr_d;
    rreq_len <= rreq_len_d;
    rreq_func <= rreq_func_d;
    wr_beat <= wr_beat_d;
    wr_seq <= wr_seq_d;
    wr_addr <= wr_addr_d;
    wr_func <= wr_func_d;
    wr_first <= wr_first_d;
    wr_last <= wr_last_d;
    wr_retry <= wr_retry_d;
    wr_data <= wr_data_d;
    wr_be <= wr_be_d;
    wr_parity <= wr_parity_d;
    wr_crc_valid <= wr_crc_valid_d;
    wr_crc_pos <= wr_crc_pos_d;
    wr_crc <= wr_crc_d;
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
