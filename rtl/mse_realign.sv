// Realigner between the reorder window and the sender. Source lines are
// rotated by the stream's fixed shift (destination minus source, modulo 64) in
// two stages and merged with the bytes that the stream holds back, so that a
// destination line is written once it is full. The merge stage runs one step
// a cycle: a line merges, after first writing out the held bytes if they end
// a chunk and the line would end another in the same destination line. The
// stream's end marker writes out what is still held and then passes as a token.
module mse_realign
  import mse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Stream load
  input  logic                   load_valid,
  input  logic [STREAM_W-1:0]    load_stream,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]      load_src,
  input  logic [ADDR_W-1:0]      load_dst,
  input  logic [LEN_W-1:0]       load_len,
  input  logic [FUNC_W-1:0]      load_func,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lines from the reorder window
  input  logic                   rl_valid,
  output logic                   rl_ready,
  input  logic [LINE_BITS-1:0]   rl_data,
  input  logic [STREAM_W-1:0]    rl_stream,
  input  logic [5:0]             rl_head,
  input  logic [5:0]             rl_tail,
  input  logic                   rl_chunk_first,
  input  logic                   rl_chunk_last,
  input  logic                   rl_stream_last,
  input  logic                   rl_poison,
  input  logic                   rl_marker,
  input  logic                   rl_error,

  // Writes to the sender
  output logic                   sd_valid,
  input  logic                   sd_ready,
  output logic [LINE_BITS-1:0]   sd_data,
  output logic [5:0]             sd_start,
  output logic [5:0]             sd_end,
  output logic [STREAM_W-1:0]    sd_stream,
  output logic [LINE_ADDR_W-1:0] sd_line,
  output logic                   sd_first,
  output logic                   sd_last,
  output logic                   sd_chunk_end,
  output logic [31:0]            sd_crc,
  output logic                   sd_token,
  output logic                   sd_error
);

  localparam int HELD_BYTES = LINE_BYTES - 1;

  function automatic logic [LINE_BYTES-1:0] below(input logic [5:0] limit);
    for (int j = 0; j < LINE_BYTES; j++) begin
      below[j] = j < int'(limit);
    end
  endfunction

  function automatic logic [LINE_BYTES-1:0] byte_range(input logic [5:0] first, input logic [5:0] last);
    for (int j = 0; j < LINE_BYTES; j++) begin
      byte_range[j] = (j >= int'(first)) && (j <= int'(last));
    end
  endfunction

  function automatic logic [7:0] one_hot(input logic [2:0] value);
    one_hot = 8'd1 << value;
  endfunction

  // Stream state
  logic [8*HELD_BYTES-1:0]  held [STREAMS];
  logic [5:0]               held_start [STREAMS];
  logic [5:0]               fill [STREAMS];
  logic [5:0]               shift [STREAMS];
  logic [LINE_ADDR_W-1:0]   dst_line [STREAMS];
  logic [31:0]              end_crc [STREAMS];
  logic [STREAMS-1:0]       end_held;
  logic [STREAMS-1:0]       unwritten;
  logic [STREAMS-1:0]       failed;

  // Pipeline control
  logic in_valid;
  logic rotate_valid;
  logic merge_valid;
  logic take;
  logic in_move;
  logic rotate_move;
  logic merge_done;
  logic in_valid_next;
  logic rotate_valid_next;

  assign take = rl_valid && rl_ready;
  assign in_move = in_valid && (!rotate_valid || rotate_move);
  assign rotate_move = rotate_valid && (!merge_valid || merge_done);
  assign in_valid_next = take || (in_valid && !in_move);
  assign rotate_valid_next = in_move || (rotate_valid && !rotate_move);

  // Ready is registered, so it is given only while one of the first two stages will be free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      rotate_valid <= 1'b0;
      merge_valid <= 1'b0;
      rl_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      rotate_valid <= rotate_valid_next;
      merge_valid <= rotate_move || (merge_valid && !merge_done);
      rl_ready <= !(in_valid_next && rotate_valid_next);
    end
  end

  // Input stage
  logic [LINE_BITS-1:0]  in_data;
  logic [LINE_BYTES-1:0] in_bytes;
  logic [5:0]            in_head;
  logic [5:0]            in_tail;
  logic [5:0]            in_shift;
  logic [STREAM_W-1:0]   in_stream;
  logic                  in_chunk_first;
  logic                  in_chunk_last;
  logic                  in_stream_last;
  logic                  in_poison;
  logic                  in_marker;
  logic                  in_error;

  logic [5:0] stream_shift;

  always_comb begin
    stream_shift = '0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_shift = stream_shift | (shift[s] & {6{int'(rl_stream) == s}});
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_data <= rl_data;
      in_bytes <= byte_range(rl_head, rl_tail);
      in_head <= rl_head;
      in_tail <= rl_tail;
      in_shift <= stream_shift;
      in_stream <= rl_stream;
      in_chunk_first <= rl_chunk_first;
      in_chunk_last <= rl_chunk_last;
      in_stream_last <= rl_stream_last;
      in_poison <= rl_poison;
      in_marker <= rl_marker;
      in_error <= rl_error;
    end
  end

  // Coarse rotate
  logic [LINE_BITS-1:0] coarse;

  mse_byte_rotate #(
    .STEP (8)
  ) u_coarse (
    .line_in  (in_data),
    .select   (one_hot(in_shift[5:3])),
    .line_out (coarse)
  );

  // Rotate stage
  logic [LINE_BITS-1:0] rotate_data;
  logic [2:0]           rotate_fine;
  logic [5:0]           rotate_head;
  logic [5:0]           rotate_tail;
  logic [5:0]           rotate_first_pos;
  logic [5:0]           rotate_last_pos;
  logic [STREAM_W-1:0]  rotate_stream;
  logic                 rotate_chunk_first;
  logic                 rotate_chunk_last;
  logic                 rotate_stream_last;
  logic                 rotate_poison;
  logic                 rotate_marker;
  logic                 rotate_error;

  always_ff @(posedge clk) begin
    if (in_move) begin
      rotate_data <= coarse;
      rotate_fine <= in_shift[2:0];
      rotate_head <= in_head;
      rotate_tail <= in_tail;
      rotate_first_pos <= in_head + in_shift;
      rotate_last_pos <= in_tail + in_shift;
      rotate_stream <= in_stream;
      rotate_chunk_first <= in_chunk_first;
      rotate_chunk_last <= in_chunk_last;
      rotate_stream_last <= in_stream_last;
      rotate_poison <= in_poison;
      rotate_marker <= in_marker;
      rotate_error <= in_error;
    end
  end

  // Chunk CRC
  logic [31:0] new_crc;
  logic        crc_ready;
  logic [5:0]  merge_tail;

  logic                store_valid;
  logic [STREAM_W-1:0] store_tag;
  logic [31:0]         store_crc;
  logic                crc_busy;
  logic                crc_hand_back;
  logic [STREAM_W-1:0] merge_stream;

  mse_crc32c u_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .capture     (in_move),
    .line_data   (in_data),
    .line_bytes  (in_bytes),
    .fold        (rotate_move && !rotate_poison && !rotate_marker),
    .chunk_first (rotate_chunk_first),
    .head        (rotate_head),
    .enter       (rotate_move),
    .tail        (merge_tail),
    .hand_back   (crc_hand_back),
    .tag         (merge_stream),
    .crc         (new_crc),
    .crc_ready   (crc_ready),
    .store_valid (store_valid),
    .store_tag   (store_tag),
    .store_crc   (store_crc),
    .busy        (crc_busy)
  );

  // Fine rotate
  logic [LINE_BITS-1:0] fine;

  mse_byte_rotate #(
    .STEP (1)
  ) u_fine (
    .line_in  (rotate_data),
    .select   (one_hot(rotate_fine)),
    .line_out (fine)
  );

  // Line shape, decided ahead of the merge
  logic [LINE_BYTES-1:0] rotate_below;
  logic                  rotate_wrap;
  logic                  rotate_to_end;
  logic                  rotate_complete;
  logic                  rotate_crc_late;

  assign rotate_below = rotate_marker ? '1 : below(rotate_first_pos);
  assign rotate_wrap = rotate_last_pos < rotate_first_pos;
  assign rotate_to_end = rotate_last_pos == 6'd63;
  assign rotate_complete = rotate_wrap || rotate_to_end;
  assign rotate_crc_late = rotate_chunk_last && (rotate_tail != 6'd63) && !rotate_poison && !rotate_marker;

  // Merge stage
  logic [LINE_BITS-1:0]  merge_data;
  logic [LINE_BYTES-1:0] merge_below;
  logic [LINE_BYTES-1:0] merge_keep;
  logic [5:0]            merge_next_fill;
  logic                  merge_wrap;
  logic                  merge_to_end;
  logic                  merge_complete;
  logic                  merge_wait_crc;
  logic                  merge_crc_now;
  logic [STREAMS-1:0]    merge_select;
  logic                  merge_chunk_last;
  logic                  merge_stream_last;
  logic                  merge_poison;
  logic                  merge_marker;
  logic                  merge_error;

  always_ff @(posedge clk) begin
    if (rotate_move) begin
      merge_data <= fine;
      merge_below <= rotate_below;
      merge_keep <= rotate_complete ? '0 : rotate_below;
      merge_next_fill <= rotate_last_pos + 6'd1;
      merge_wrap <= rotate_wrap;
      merge_to_end <= rotate_to_end;
      merge_complete <= rotate_complete;
      merge_wait_crc <= rotate_crc_late && (rotate_to_end || !rotate_stream_last);
      merge_crc_now <= rotate_chunk_last && (!rotate_crc_late || rotate_to_end || !rotate_stream_last);
      merge_tail <= rotate_tail;
      merge_stream <= rotate_stream;
      for (int s = 0; s < STREAMS; s++) begin
        merge_select[s] <= int'(rotate_stream) == s;
      end
      merge_chunk_last <= rotate_chunk_last;
      merge_stream_last <= rotate_stream_last;
      merge_poison <= rotate_poison;
      merge_marker <= rotate_marker;
      merge_error <= rotate_error;
    end
  end

  // State of the merging stream
  logic [8*HELD_BYTES-1:0]  current_held;
  logic [5:0]               current_start;
  logic [5:0]               current_fill;
  logic [LINE_ADDR_W-1:0]   current_line;
  logic [31:0]              current_crc;
  logic                     current_end_held;
  logic                     current_unwritten;
  logic                     current_failed;
  logic                     stream_failed;

  always_comb begin
    current_held = '0;
    current_start = '0;
    current_fill = '0;
    current_line = '0;
    current_crc = '0;
    for (int s = 0; s < STREAMS; s++) begin
      current_held = current_held | (held[s] & {8*HELD_BYTES{merge_select[s]}});
      current_start = current_start | (held_start[s] & {6{merge_select[s]}});
      current_fill = current_fill | (fill[s] & {6{merge_select[s]}});
      current_line = current_line | (dst_line[s] & {LINE_ADDR_W{merge_select[s]}});
      current_crc = current_crc | (end_crc[s] & {32{merge_select[s]}});
    end
  end

  assign current_end_held = |(end_held & merge_select);
  assign current_unwritten = |(unwritten & merge_select);
  assign current_failed = |(failed & merge_select);
  assign stream_failed = current_failed || merge_error;

  // Step of the merge stage
  typedef enum logic [1:0] {
    PHASE_NEW,
    PHASE_MERGE,
    PHASE_TOKEN
  } phase_t;

  phase_t merge_phase;
  logic   do_split;
  logic   do_merge;
  logic   do_flush;
  logic   do_token;
  logic   do_drop;

  // A marker flushes the held bytes only if they end a chunk. In a finished
  // stream they always do. In a failed one they are then the tail of its last
  // good chunk, and other held bytes belong to the failed chunk.
  always_comb begin
    do_split = 1'b0;
    do_merge = 1'b0;
    do_flush = 1'b0;
    do_token = 1'b0;
    do_drop = 1'b0;
    if (merge_marker) begin
      if (merge_phase == PHASE_TOKEN || !current_end_held) begin
        do_token = 1'b1;
      end else begin
        do_flush = 1'b1;
      end
    end else if (merge_poison || current_failed) begin
      do_drop = 1'b1;
    end else if (merge_phase == PHASE_NEW && current_end_held && merge_chunk_last && !merge_wrap) begin
      do_split = 1'b1;
    end else begin
      do_merge = 1'b1;
    end
  end

  logic writes;
  logic final_step;
  logic crc_wait;
  logic out_free;
  logic step;

  assign writes = do_split || (do_merge && merge_complete) || do_flush || do_token;
  assign final_step = do_merge || do_token || do_drop;
  assign crc_wait = (do_merge && merge_wait_crc && !crc_ready) || (do_flush && crc_busy);
  assign out_free = !sd_valid || sd_ready;
  assign step = merge_valid && (!writes || out_free) && !crc_wait;
  assign merge_done = step && final_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_phase <= PHASE_NEW;
    end else if (rotate_move) begin
      merge_phase <= PHASE_NEW;
    end else if (step && do_split) begin
      merge_phase <= PHASE_MERGE;
    end else if (step && do_flush) begin
      merge_phase <= PHASE_TOKEN;
    end
  end

  // Merged line and the bytes held back
  logic [LINE_BYTES-1:0]   enabled;
  logic [LINE_BITS-1:0]    merged;
  logic [LINE_BITS-1:0]    write_data;
  logic [8*HELD_BYTES-1:0] next_held;

  assign enabled = ~below(current_start) & (do_merge ? '1 : below(current_fill)) & {LINE_BYTES{!do_token}};

  always_comb begin
    for (int j = 0; j < HELD_BYTES; j++) begin
      merged[8*j +: 8] = merge_below[j] ? current_held[8*j +: 8] : merge_data[8*j +: 8];
      next_held[8*j +: 8] = merge_keep[j] ? current_held[8*j +: 8] : merge_data[8*j +: 8];
    end
    merged[LINE_BITS-1 -: 8] = merge_data[LINE_BITS-1 -: 8];
    for (int j = 0; j < LINE_BYTES; j++) begin
      write_data[8*j +: 8] = merged[8*j +: 8] & {8{enabled[j]}};
    end
  end

  logic        crc_from_held;
  logic        next_end_held;
  logic        write_chunk_end;

  assign crc_from_held = do_split || (do_merge && current_end_held) || do_flush;
  assign write_chunk_end = do_split || (do_merge && (current_end_held || (merge_chunk_last && merge_to_end))) || do_flush;
  assign next_end_held = merge_complete ? (merge_chunk_last && merge_wrap) : (current_end_held || merge_chunk_last);

  // Stream state update
  logic [5:0] load_shift;

  assign load_shift = load_dst[5:0] - load_src[5:0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (load_valid && int'(load_stream) == s) begin
        shift[s] <= load_shift;
        held_start[s] <= load_dst[5:0];
        fill[s] <= load_dst[5:0];
        dst_line[s] <= load_dst[ADDR_W-1:6];
      end else if (step && merge_select[s]) begin
        if (do_split || do_flush) begin
          held_start[s] <= current_fill;
        end
        if (do_merge) begin
          held[s] <= next_held;
          fill[s] <= merge_next_fill;
        end
        if (do_merge && merge_complete) begin
          held_start[s] <= 6'd0;
          dst_line[s] <= current_line + LINE_ADDR_W'(1);
        end
      end
    end
  end

  // A stream's last line merges before its CRC is rewound, so the CRC unit
  // stores it three cycles later. The stream's marker waits for that.
  assign crc_hand_back = step && do_merge && merge_chunk_last && !merge_crc_now;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (store_valid && int'(store_tag) == s) begin
        end_crc[s] <= store_crc;
      end else if (step && do_merge && merge_crc_now && merge_select[s]) begin
        end_crc[s] <= new_crc;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        end_held[s] <= 1'b0;
        unwritten[s] <= 1'b0;
        failed[s] <= 1'b0;
      end else if (load_valid && int'(load_stream) == s) begin
        end_held[s] <= 1'b0;
        unwritten[s] <= 1'b1;
        failed[s] <= 1'b0;
      end else if (step && merge_select[s]) begin
        if (do_split || do_flush) begin
          end_held[s] <= 1'b0;
        end
        if (do_merge) begin
          end_held[s] <= next_end_held;
        end
        if (writes && !do_token) begin
          unwritten[s] <= 1'b0;
        end
        if (do_drop && merge_poison) begin
          failed[s] <= 1'b1;
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= (step && writes) || (sd_valid && !sd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (step && writes) begin
      sd_data <= write_data;
      sd_start <= do_token ? 6'd0 : current_start;
      sd_end <= do_token ? 6'd0 : (do_merge ? 6'd63 : current_fill - 6'd1);
      sd_stream <= merge_stream;
      sd_line <= current_line;
      sd_first <= current_unwritten && !do_token;
      sd_last <= (do_merge && merge_stream_last && merge_to_end) || (do_flush && !stream_failed);
      sd_chunk_end <= write_chunk_end;
      sd_crc <= write_chunk_end ? (crc_from_held ? current_crc : new_crc) : 32'd0;
      sd_token <= do_token;
      sd_error <= do_token && stream_failed;
    end
  end

endmodule
