// Reorder window
//
// Completed lines are written into four 256x128 macros side by side, one 512-bit line per
// slot at tag*8 + line, and leave in issue order. Write and read slots alternate every
// cycle, and the drain spends each read slot on the next line of the oldest entry once its
// filled bit is set, freeing the tag after the last line. Failed reads leave as poisoned
// lines, later reads of a failed stream are dropped, and a head read that outlives the
// timeout fails and keeps its tag out of use until reset.
module mse_reorder
  import mse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [TIMEOUT_W-1:0]          cfg_read_timeout,

  // Drain order entries from the chunker
  input  logic                          push_valid,
  input  logic                          push_marker,
  input  logic [TAG_W-1:0]              push_tag,
  input  logic [STREAM_W-1:0]           push_stream,
  input  logic [8:0]                    push_start,
  input  logic [8:0]                    push_end,
  input  logic                          push_stream_last,
  output logic [TAGS-1:0]               tag_free,
  output logic [STREAMS-1:0]            read_fail,

  // Completion receiver
  output logic                          write_phase,
  output logic [TAGS-1:0]               tag_open,
  output logic [TAGS-1:0]               tag_quar,
  output logic [TAGS*3-1:0]             tag_first_line,
  output logic [TAGS*3-1:0]             tag_last_line,
  output logic [WINDOW_LINES-1:0]       slot_filled,
  input  logic                          line_write,
  input  logic [SLOT_W-1:0]             line_slot,
  input  logic [LINE_BITS-1:0]          line_data,
  input  logic                          line_fail,
  input  logic [TAG_W-1:0]              line_fail_tag,

  // Realigner
  output logic                          rl_valid,
  input  logic                          rl_ready,
  output logic [LINE_BITS-1:0]          rl_data,
  output logic [STREAM_W-1:0]           rl_stream,
  output logic [5:0]                    rl_head,
  output logic [5:0]                    rl_tail,
  output logic                          rl_chunk_first,
  output logic                          rl_chunk_last,
  output logic                          rl_stream_last,
  output logic                          rl_poison,
  output logic                          rl_marker,
  output logic                          rl_error,

  // MBIST
  input  logic                          bist_en,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic [127:0]                  bist_wdata,
  output logic [LINE_BITS-1:0]          bist_rdata,

  output logic                          idle
);

  localparam int DEPTH = TAGS + STREAMS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOTS = 1 << STREAM_W;
  localparam int STREAM_BITS = $clog2(STREAMS);

  // Line attributes on their way to the realigner
  typedef struct packed {
    logic                marker;
    logic                poison;
    logic                error;
    logic [STREAM_W-1:0] stream;
    logic [5:0]          head;
    logic [5:0]          tail;
    logic                chunk_first;
    logic                chunk_last;
    logic                stream_last;
  } line_info_t;

  // Slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // Timeout ticks, one per 16 cycles
  logic [3:0]           tick_divider;
  logic [TIMEOUT_W-1:0] tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_divider <= '0;
      tick_count <= '0;
    end else begin
      tick_divider <= tick_divider + 1'b1;
      if (tick_divider == 4'hF) begin
        tick_count <= tick_count + 1'b1;
      end
    end
  end

  // Tag table
  logic [TAGS-1:0]      tag_busy;
  logic [TAGS-1:0]      tag_fail;
  logic [TAGS-1:0]      tag_quarantine;
  logic [STREAM_BITS-1:0] tag_stream [TAGS];
  logic [8:0]           tag_start [TAGS];
  logic [8:0]           tag_end [TAGS];
  logic [TAGS-1:0]      tag_stream_last;
  logic [TIMEOUT_W-1:0] tag_stamp [TAGS];

  logic                 issue;
  logic                 release_tag;
  logic                 timeout;

  // Drain entry being worked on
  logic                 cur_valid;
  logic                 cur_marker;
  logic [TAG_W-1:0]     cur_tag;
  logic [STREAM_W-1:0]  cur_stream;
  logic [2:0]           cur_line;
  logic [2:0]           cur_last_line;
  logic                 cur_at_first;
  logic [5:0]           cur_head;
  logic [5:0]           cur_tail;
  logic                 cur_stream_last;
  logic [TIMEOUT_W-1:0] cur_stamp;
  logic                 cur_own_fail;
  logic [1:0]           cur_settle;

  assign issue = push_valid && !push_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
      tag_fail <= '0;
      tag_quarantine <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue && push_tag == TAG_W'(t)) begin
          tag_busy[t] <= 1'b1;
          tag_fail[t] <= 1'b0;
        end else begin
          if (release_tag && cur_tag == TAG_W'(t)) begin
            tag_busy[t] <= 1'b0;
          end
          if (timeout && cur_tag == TAG_W'(t)) begin
            tag_fail[t] <= 1'b1;
            tag_quarantine[t] <= 1'b1;
          end
          if (line_fail && line_fail_tag == TAG_W'(t)) begin
            tag_fail[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (issue && push_tag == TAG_W'(t)) begin
        tag_stream[t] <= STREAM_BITS'(push_stream);
        tag_start[t] <= push_start;
        tag_end[t] <= push_end;
        tag_stream_last[t] <= push_stream_last;
        tag_stamp[t] <= tick_count;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_first_line[t*3 +: 3] = tag_start[t][8:6];
      tag_last_line[t*3 +: 3] = tag_end[t][8:6];
    end
  end

  assign tag_free = ~tag_busy & ~tag_quarantine;
  assign tag_open = tag_busy & ~tag_quarantine;
  assign tag_quar = tag_quarantine;

  // Filled bits, cleared when the tag is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
    end else begin
      for (int i = 0; i < WINDOW_LINES; i++) begin
        if (issue && push_tag == TAG_W'(i / LINES_PER_TAG)) begin
          slot_filled[i] <= 1'b0;
        end else if (line_write && line_slot == SLOT_W'(i)) begin
          slot_filled[i] <= 1'b1;
        end
      end
    end
  end

  // Drain order FIFO
  logic                 entry_marker [DEPTH];
  logic [TAG_W-1:0]     entry_id [DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [COUNT_W-1:0]   count;
  logic                 head_valid;
  logic                 head_marker;
  logic [TAG_W-1:0]     head_id;
  logic                 head_take;
  logic                 pop;

  assign pop = count != '0 && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_marker[write_ptr] <= push_marker;
      entry_id[write_ptr] <= push_marker ? TAG_W'(push_stream) : push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_ptr <= write_ptr == PTR_W'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_W'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push_valid) - COUNT_W'(pop);
      if (pop) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Select by compare, because DEPTH is no power of two
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (read_ptr == PTR_W'(i)) begin
          head_marker <= entry_marker[i];
          head_id <= entry_id[i];
        end
      end
    end
  end

  // Line probe, one cycle behind the entry registers
  logic probe_current;
  logic probe_filled;
  logic probe_quarantine;
  logic probe_fail;
  logic probe_ready;

  always_ff @(posedge clk) begin
    probe_filled <= slot_filled[{cur_tag, cur_line}];
    probe_quarantine <= tag_quarantine[cur_tag];
    probe_fail <= tag_fail[cur_tag];
  end

  assign probe_ready = probe_filled || probe_quarantine;

  // Head read age
  logic [TIMEOUT_W-1:0] age;
  logic                 expired;

  always_ff @(posedge clk) begin
    age <= tick_count - cur_stamp;
    expired <= age >= cfg_read_timeout;
  end

  // Drain decision, made in write slots for the read slot that follows
  logic [STREAMS-1:0] stream_failed;
  logic               stage1_valid;
  line_info_t         stage1;
  logic               stage2_valid;
  line_info_t         stage2;
  logic               out0_valid;
  line_info_t         out0;
  logic [LINE_BITS-1:0] out0_data;
  logic               out1_valid;
  line_info_t         out1;
  logic [LINE_BITS-1:0] out1_data;

  logic               decide;
  logic               room;
  logic               discard;
  logic               emit;
  logic               step;
  logic               finish;
  logic               cur_load;
  logic               read_now;
  logic [SLOT_W-1:0]  read_slot;
  line_info_t         emitted;
  logic [SLOTS-1:0]   failed_slots;

  assign decide = write_phase && cur_valid && probe_current;
  assign room = 2'(out0_valid) + 2'(out1_valid) + 2'(stage2_valid) <= 2'd1;
  assign failed_slots = SLOTS'(stream_failed);
  assign discard = failed_slots[cur_stream] && !cur_own_fail;

  always_comb begin
    emit = 1'b0;
    step = 1'b0;
    if (decide) begin
      if (cur_marker) begin
        emit = room;
        step = room;
      end else if (probe_ready) begin
        emit = room && !discard;
        step = room || discard;
      end
    end
  end

  assign finish = step && (cur_marker || cur_line == cur_last_line);
  assign release_tag = finish && !cur_marker;
  assign timeout = decide && !cur_marker && !probe_ready && expired && cur_settle == 2'd3;
  assign cur_load = head_valid && (!cur_valid || finish);
  assign head_take = cur_load;

  always_comb begin
    emitted.marker = cur_marker;
    emitted.poison = !cur_marker && probe_fail;
    emitted.error = cur_marker && failed_slots[cur_stream];
    emitted.stream = cur_stream;
    emitted.head = cur_at_first ? cur_head : 6'd0;
    emitted.tail = cur_line == cur_last_line ? cur_tail : 6'd63;
    emitted.chunk_first = cur_at_first;
    emitted.chunk_last = cur_line == cur_last_line;
    emitted.stream_last = cur_stream_last && cur_line == cur_last_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_failed <= '0;
    end else if (emit && (cur_marker || emitted.poison)) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (cur_stream == STREAM_W'(s)) begin
          stream_failed[s] <= emitted.poison;
        end
      end
    end
  end

  // Entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      probe_current <= 1'b0;
    end else begin
      if (cur_load) begin
        cur_valid <= 1'b1;
      end else if (finish) begin
        cur_valid <= 1'b0;
      end
      probe_current <= !(cur_load || step);
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_marker <= head_marker;
      cur_tag <= head_id;
      cur_stream <= head_marker ? head_id[STREAM_W-1:0] : STREAM_W'(tag_stream[head_id]);
      cur_line <= tag_start[head_id][8:6];
      cur_last_line <= tag_end[head_id][8:6];
      cur_at_first <= 1'b1;
      cur_head <= tag_start[head_id][5:0];
      cur_tail <= tag_end[head_id][5:0];
      cur_stream_last <= tag_stream_last[head_id];
      cur_stamp <= tag_stamp[head_id];
      cur_own_fail <= 1'b0;
      cur_settle <= '0;
    end else begin
      if (step) begin
        cur_line <= cur_line + 1'b1;
        cur_at_first <= 1'b0;
      end
      if (emit && emitted.poison) begin
        cur_own_fail <= 1'b1;
      end
      if (cur_settle != 2'd3) begin
        cur_settle <= cur_settle + 1'b1;
      end
    end
  end

  // Window macros, one line across the four
  logic                 read_q;
  logic [SLOT_W-1:0]    read_slot_q;
  logic                 sram_ce;
  logic [SLOT_W-1:0]    sram_addr;
  logic [LINE_BITS-1:0] sram_rdata;

  assign read_now = emit && !emitted.marker && !emitted.poison;
  assign read_slot = {cur_tag, cur_line};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_slot_q <= read_slot;
    end
  end

  assign sram_ce = line_write || read_q;
  assign sram_addr = line_write ? line_slot : read_slot_q;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    mse_sram_256x128 u_sram (
      .clk        (clk),
      .ce         (sram_ce),
      .we         (line_write),
      .addr       (sram_addr),
      .wdata      (line_data[128*m +: 128]),
      .rdata      (sram_rdata[128*m +: 128]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata = sram_rdata;

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= emit;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stage1 <= emitted;
    end
    if (stage1_valid) begin
      stage2 <= stage1;
    end
  end

  // Two-line output buffer, kept from overflow by the room check
  logic out0_free;

  assign out0_free = !out0_valid || rl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
    end else if (out0_free) begin
      out0_valid <= out1_valid || stage2_valid;
      out1_valid <= out1_valid && stage2_valid;
    end else if (stage2_valid) begin
      out1_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out0_free && out1_valid) begin
      out0 <= out1;
      out0_data <= out1_data;
    end else if (out0_free && stage2_valid) begin
      out0 <= stage2;
      if (!stage2.marker && !stage2.poison) begin
        out0_data <= sram_rdata;
      end
    end
    if (stage2_valid && (out1_valid || !out0_free)) begin
      out1 <= stage2;
      if (!stage2.marker && !stage2.poison) begin
        out1_data <= sram_rdata;
      end
    end
  end

  assign rl_valid = out0_valid;
  assign rl_data = out0_data;
  assign rl_stream = out0.stream;
  assign rl_head = out0.head;
  assign rl_tail = out0.tail;
  assign rl_chunk_first = out0.chunk_first;
  assign rl_chunk_last = out0.chunk_last;
  assign rl_stream_last = out0.stream_last;
  assign rl_poison = out0.poison;
  assign rl_marker = out0.marker;
  assign rl_error = out0.error;

  // Read failures to the chunker and stream table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fail <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        read_fail[s] <= (line_fail && tag_busy[line_fail_tag] && tag_stream[line_fail_tag] == STREAM_BITS'(s))
                     || (timeout && cur_stream == STREAM_W'(s));
      end
    end
  end

  assign idle = tag_busy == '0 && count == '0 && !head_valid && !cur_valid
             && !stage1_valid && !stage2_valid && !out0_valid && !out1_valid;

endmodule
