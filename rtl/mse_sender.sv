// The sender writes each line from the realigner into the retry window and
// sends it as two beats under write credits. The window macros alternate a
// read slot (phase 0), where the next line is chosen and a retransmit reads
// its slot, and a write slot (phase 1), where a new line is taken and written.
// Either kind loads the line register as the write slot ends, so beat 0 always
// leaves in phase 0, and a retransmit rebuilds its address from the stream's
// newest line address and the line_low bits of its metadata word.
module mse_sender
  import mse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_up,

  // Stream load
  input  logic                    load_valid,
  input  logic [STREAM_W-1:0]     load_stream,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]       load_src,
  input  logic [ADDR_W-1:0]       load_dst,
  input  logic [LEN_W-1:0]        load_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FUNC_W-1:0]       load_func,

  // Lines from the realigner
  input  logic                    sd_valid,
  output logic                    sd_ready,
  input  logic [LINE_BITS-1:0]    sd_data,
  input  logic [5:0]              sd_start,
  input  logic [5:0]              sd_end,
  input  logic [STREAM_W-1:0]     sd_stream,
  input  logic [LINE_ADDR_W-1:0]  sd_line,
  input  logic                    sd_first,
  input  logic                    sd_last,
  input  logic                    sd_chunk_end,
  input  logic [31:0]             sd_crc,
  input  logic                    sd_token,
  input  logic                    sd_error,

  // Writes
  output logic                    wr_valid,
  output logic                    wr_beat,
  output logic [SEQ_W-1:0]        wr_seq,
  output logic [ADDR_W-1:0]       wr_addr,
  output logic [FUNC_W-1:0]       wr_func,
  output logic                    wr_first,
  output logic                    wr_last,
  output logic                    wr_retry,
  output logic [BEAT_BITS-1:0]    wr_data,
  output logic [BEAT_BITS/8-1:0]  wr_be,
  output logic [BEAT_BITS/8-1:0]  wr_parity,
  output logic                    wr_crc_valid,
  output logic [5:0]              wr_crc_pos,
  output logic [31:0]             wr_crc,
  input  logic                    wr_credit,

  // Ack tracker
  input  logic [SEQ_W-1:0]        next_seq,
  input  logic                    window_full,
  input  logic                    retry_valid,
  input  logic [SEQ_W-1:0]        retry_seq,
  output logic                    send_new,
  output logic                    send_retry,
  output logic                    end_valid,
  output logic [STREAM_W-1:0]     end_stream,
  output logic                    end_error,

  // MBIST
  input  logic                    bist_en,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [SLOT_W-1:0]       bist_addr,
  input  logic [127:0]            bist_wdata,
  output logic [4*128+64-1:0]     bist_rdata,

  output logic                    idle
);

  localparam int CREDIT_W = 8;

  // Slot phase
  logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Write credits
  logic [CREDIT_W-1:0] credits_q;
  logic                credit_ok;
  logic                take_retry;
  logic                take_line;
  logic                take_token;

  assign credit_ok = link_up && credits_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + CREDIT_W'(wr_credit) - CREDIT_W'(take_retry || take_line);
    end
  end

  // Decision in the read slot
  assign take_retry = !phase_q && retry_valid && credit_ok;
  assign take_line = !phase_q && !take_retry && sd_valid && !sd_token && credit_ok && !window_full;
  assign take_token = !phase_q && !take_retry && sd_valid && sd_token;

  logic             grant_line_q;
  logic             grant_token_q;
  logic             retry_read_q;
  logic [SEQ_W-1:0] retry_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_line_q <= 1'b0;
      grant_token_q <= 1'b0;
      retry_read_q <= 1'b0;
    end else begin
      grant_line_q <= take_line;
      grant_token_q <= take_token;
      retry_read_q <= take_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (take_retry) begin
      retry_seq_q <= retry_seq;
    end
  end

  // Handshake in the write slot
  logic accept_line;
  logic accept_token;

  assign sd_ready = grant_line_q || grant_token_q;
  assign accept_line = grant_line_q && sd_valid;
  assign accept_token = grant_token_q && sd_valid;

  assign send_new = accept_line;
  assign send_retry = take_retry;
  assign end_valid = accept_token;
  assign end_stream = sd_stream;
  assign end_error = sd_error;

  // Retry window
  logic                  ram_ce;
  logic                  ram_we;
  logic [SLOT_W-1:0]     ram_addr;
  logic [63:0]           meta_wdata;
  logic [LINE_BITS-1:0]  line_rdata;
  logic [63:0]           meta_rdata;

  assign ram_ce = take_retry || accept_line;
  assign ram_we = accept_line;
  assign ram_addr = phase_q ? next_seq[SLOT_W-1:0] : retry_seq[SLOT_W-1:0];

  always_comb begin
    meta_wdata = '0;
    meta_wdata[META_CRC_LSB +: 32] = sd_crc;
    meta_wdata[META_CHUNK_END] = sd_chunk_end;
    meta_wdata[META_START_LSB +: 6] = sd_start;
    meta_wdata[META_END_LSB +: 6] = sd_end;
    meta_wdata[META_FIRST] = sd_first;
    meta_wdata[META_LAST] = sd_last;
    meta_wdata[META_LOW_LSB +: SLOT_W] = sd_line[SLOT_W-1:0];
    meta_wdata[META_STREAM_LSB +: STREAM_W] = sd_stream;
  end

  for (genvar k = 0; k < 4; k++) begin : g_data
    mse_sram_256x128 u_data (
      .clk        (clk),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (sd_data[128*k +: 128]),
      .rdata      (line_rdata[128*k +: 128]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  mse_sram_256x64 u_meta (
    .clk        (clk),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (meta_wdata),
    .rdata      (meta_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  assign bist_rdata = {meta_rdata, line_rdata};

  // Stream state
  logic [FUNC_W-1:0]      func_q [STREAMS];
  logic [5:0]             chunk_pos_q [STREAMS];
  logic [LINE_ADDR_W-1:0] newest_q [STREAMS];

  // Every chunk but a stream's last ends on a 512-byte source boundary, so
  // its last byte lies at the same offset of every line it ends in.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (load_valid && load_stream == STREAM_W'(s)) begin
        func_q[s] <= load_func;
        chunk_pos_q[s] <= load_dst[5:0] - load_src[5:0] - 6'd1;
      end
      if (accept_line && sd_stream == STREAM_W'(s)) begin
        newest_q[s] <= sd_line;
      end
    end
  end

  // Metadata of a retransmitted line
  logic [STREAM_W-1:0]    meta_stream;
  logic [SLOT_W-1:0]      meta_low;

  assign meta_stream = meta_rdata[META_STREAM_LSB +: STREAM_W];
  assign meta_low = meta_rdata[META_LOW_LSB +: SLOT_W];

  // Stream lookup
  logic [STREAM_W-1:0]    line_stream;
  logic [FUNC_W-1:0]      stream_func;
  logic [5:0]             stream_pos;
  logic [LINE_ADDR_W-1:0] stream_newest;

  assign line_stream = retry_read_q ? meta_stream : sd_stream;

  always_comb begin
    stream_func = '0;
    stream_pos = '0;
    stream_newest = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (line_stream == STREAM_W'(s)) begin
        stream_func = func_q[s];
        stream_pos = chunk_pos_q[s];
        stream_newest = newest_q[s];
      end
    end
  end

  // Address rebuild. A stream spans at most 256 line addresses in the
  // window, so line_low above the newest line's low bits lies in the block
  // below. The rebuild runs in the cycle after the read, because a line
  // retired meanwhile lets a new line of its stream in two cycles later.
  logic [LINE_ADDR_W-SLOT_W-1:0] newest_high;
  logic [LINE_ADDR_W-1:0]        retry_line;

  assign newest_high = stream_newest[LINE_ADDR_W-1:SLOT_W];
  assign retry_line = {meta_low > stream_newest[SLOT_W-1:0] ? newest_high - 1'b1 : newest_high,
                       meta_low};

  // Line register
  logic                   line_load;
  logic                   line_valid_q;
  logic [LINE_BITS-1:0]   line_q;
  logic [SEQ_W-1:0]       seq_q;
  logic [LINE_ADDR_W-1:0] addr_q;
  logic [FUNC_W-1:0]      func_out_q;
  logic                   first_q;
  logic                   last_q;
  logic                   retry_q;
  logic [5:0]             start_q;
  logic [5:0]             end_q;
  logic                   crc_valid_q;
  logic [31:0]            crc_q;
  logic [5:0]             crc_pos_q;

  logic                   next_first;
  logic                   next_last;
  logic                   next_chunk_end;
  logic [5:0]             next_start;
  logic [5:0]             next_end;

  assign line_load = accept_line || retry_read_q;

  assign next_first = retry_read_q ? meta_rdata[META_FIRST] : sd_first;
  assign next_last = retry_read_q ? meta_rdata[META_LAST] : sd_last;
  assign next_chunk_end = retry_read_q ? meta_rdata[META_CHUNK_END] : sd_chunk_end;
  assign next_start = retry_read_q ? meta_rdata[META_START_LSB +: 6] : sd_start;
  assign next_end = retry_read_q ? meta_rdata[META_END_LSB +: 6] : sd_end;

  // The header is reset because it reaches the strip flops while no line is
  // valid. Data and byte enables are zero then, so the line itself is not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      seq_q <= '0;
      addr_q <= '0;
      func_out_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      retry_q <= 1'b0;
      crc_valid_q <= 1'b0;
      crc_q <= '0;
      crc_pos_q <= '0;
    end else if (phase_q) begin
      line_valid_q <= line_load;
      if (line_load) begin
        seq_q <= retry_read_q ? retry_seq_q : next_seq;
        addr_q <= retry_read_q ? retry_line : sd_line;
        func_out_q <= stream_func;
        first_q <= next_first;
        last_q <= next_last;
        retry_q <= retry_read_q;
        crc_valid_q <= next_chunk_end;
        crc_q <= retry_read_q ? meta_rdata[META_CRC_LSB +: 32] : sd_crc;
        crc_pos_q <= next_last ? next_end : stream_pos;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q && line_load) begin
      line_q <= retry_read_q ? line_rdata : sd_data;
      start_q <= next_start;
      end_q <= next_end;
    end
  end

  // Beats
  logic beat_low;
  logic beat_high;

  assign beat_low = line_valid_q && !phase_q;
  assign beat_high = line_valid_q && phase_q;

  assign wr_valid = line_valid_q;
  assign wr_beat = phase_q;
  assign wr_seq = seq_q;
  assign wr_addr = {addr_q, 6'b000000};
  assign wr_func = func_out_q;
  assign wr_first = first_q;
  assign wr_last = last_q;
  assign wr_retry = retry_q;
  assign wr_crc_valid = crc_valid_q;
  assign wr_crc = crc_q;
  assign wr_crc_pos = crc_pos_q;
  assign wr_data = ({BEAT_BITS{beat_low}} & line_q[BEAT_BITS-1:0]) |
                   ({BEAT_BITS{beat_high}} & line_q[LINE_BITS-1:BEAT_BITS]);

  always_comb begin
    for (int i = 0; i < BEAT_BITS / 8; i++) begin
      wr_parity[i] = ^wr_data[8*i +: 8];
      wr_be[i] = line_valid_q && {phase_q, 5'(i)} >= start_q && {phase_q, 5'(i)} <= end_q;
    end
  end

  assign idle = !line_valid_q && !grant_line_q && !grant_token_q && !retry_read_q;

endmodule
