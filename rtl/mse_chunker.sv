// Read chunker
//
// Streams with bytes left are visited round-robin: the chosen cursor is copied in one
// cycle, the next read is worked out from the copy in the next, and a third stage issues
// it once the issue slot, the lowest free tag and a request credit are all there. A read
// ends at the next 512-byte source boundary and holds the issue slot for two cycles per
// line. A stream's end marker enters the drain order after its last read or its failure.
module mse_chunker
  import mse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_up,

  // Stream table
  input  logic [STREAMS-1:0]           stream_issue,
  input  logic [STREAMS-1:0]           stream_mark,
  input  logic [STREAMS*ADDR_W-1:0]    cursor_src,
  input  logic [STREAMS*LEN_W-1:0]     cursor_rem,
  input  logic [STREAMS*FUNC_W-1:0]    cursor_func,
  output logic                         advance_valid,
  output logic [STREAM_W-1:0]          advance_stream,
  output logic                         advance_last,
  output logic [ADDR_W-1:0]            advance_src,
  output logic [LEN_W-1:0]             advance_rem,
  output logic                         mark_valid,
  output logic [STREAM_W-1:0]          mark_stream,

  // Reorder window
  input  logic [TAGS-1:0]              tag_free,
  output logic                         push_valid,
  output logic                         push_marker,
  output logic [TAG_W-1:0]             push_tag,
  output logic [STREAM_W-1:0]          push_stream,
  output logic [8:0]                   push_start,
  output logic [8:0]                   push_end,
  output logic                         push_stream_last,

  // Read requests
  output logic                         rreq_valid,
  output logic [TAG_W-1:0]             rreq_tag,
  output logic [ADDR_W-1:0]            rreq_addr,
  output logic [9:0]                   rreq_len,
  output logic [FUNC_W-1:0]            rreq_func,
  input  logic                         rreq_credit
);

  localparam int CREDIT_W = 6;
  localparam int SLOTS = 1 << STREAM_W;

  // Cursor copy
  logic                  pick_valid;
  logic [STREAM_W-1:0]   pick_stream;
  logic [ADDR_W-1:0]     pick_src;
  logic [LEN_W-1:0]      pick_rem;
  logic [FUNC_W-1:0]     pick_func;

  // Worked-out read
  logic                  plan_valid;
  logic [STREAM_W-1:0]   plan_stream;
  logic [ADDR_W-1:0]     plan_src;
  logic [FUNC_W-1:0]     plan_func;
  logic [9:0]            plan_len;
  logic [8:0]            plan_end;
  logic [3:0]            plan_slot;
  logic                  plan_last;
  logic [LEN_W-1:0]      plan_rem;

  logic [STREAMS-1:0]    round_mask;
  logic [3:0]            slot_wait;
  logic [CREDIT_W-1:0]   credits;
  logic                  tag_ready;
  logic [TAG_W-1:0]      tag_next;
  logic                  mark_ready;
  logic [STREAM_W-1:0]   mark_next;

  logic                  issue;
  logic                  plan_drop;
  logic                  plan_free;
  logic                  pick_free;
  logic [STREAMS-1:0]    in_flight;
  logic [STREAMS-1:0]    eligible;
  logic [STREAMS-1:0]    upper;
  logic [STREAMS-1:0]    pool;
  logic [STREAMS-1:0]    choice;
  logic [STREAM_W-1:0]   choice_index;
  logic [ADDR_W-1:0]     choice_src;
  logic [LEN_W-1:0]      choice_rem;
  logic [FUNC_W-1:0]     choice_func;

  // Issue stage
  logic [SLOTS-1:0] issue_slots;

  assign issue_slots = SLOTS'(stream_issue);
  assign plan_drop = plan_valid && !issue_slots[plan_stream];
  assign issue = plan_valid && issue_slots[plan_stream] && slot_wait == '0 && tag_ready && credits != '0;
  assign plan_free = !plan_valid || issue || plan_drop;
  assign pick_free = !pick_valid || plan_free;

  // Round-robin pick
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      in_flight[s] = (pick_valid && pick_stream == STREAM_W'(s)) || (plan_valid && plan_stream == STREAM_W'(s));
    end
  end

  assign eligible = stream_issue & ~in_flight;
  assign upper = eligible & round_mask;
  assign pool = upper != '0 ? upper : eligible;
  assign choice = pool & (~pool + 1'b1);

  always_comb begin
    choice_index = '0;
    choice_src = '0;
    choice_rem = '0;
    choice_func = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (choice[s]) begin
        choice_index = choice_index | STREAM_W'(s);
        choice_src = choice_src | cursor_src[s*ADDR_W +: ADDR_W];
        choice_rem = choice_rem | cursor_rem[s*LEN_W +: LEN_W];
        choice_func = choice_func | cursor_func[s*FUNC_W +: FUNC_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      round_mask <= '0;
    end else if (pick_free) begin
      pick_valid <= eligible != '0;
      if (eligible != '0) begin
        round_mask <= ~((choice << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_free) begin
      pick_stream <= choice_index;
      pick_src <= choice_src;
      pick_rem <= choice_rem;
      pick_func <= choice_func;
    end
  end

  // Read length and lines
  logic [8:0]  offset;
  logic [9:0]  room;
  logic [10:0] span;
  logic        last;
  logic [8:0]  end_offset;
  logic [2:0]  line_count;

  assign offset = pick_src[8:0];
  assign room = 10'd512 - {1'b0, offset};
  assign span = {1'b0, pick_rem[9:0]} + {2'b0, offset};
  assign last = pick_rem[LEN_W-1:10] == '0 && span <= 11'd512;
  assign end_offset = last ? 9'(span - 1'b1) : 9'h1FF;
  assign line_count = end_offset[8:6] - offset[8:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (plan_free) begin
      plan_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_free) begin
      plan_stream <= pick_stream;
      plan_src <= pick_src;
      plan_func <= pick_func;
      plan_len <= last ? pick_rem[9:0] : room;
      plan_end <= end_offset;
      plan_slot <= {line_count, 1'b1};
      plan_last <= last;
      plan_rem <= pick_rem - LEN_W'(room);
    end
  end

  // Issue slot, two cycles per line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
    end else if (issue) begin
      slot_wait <= plan_slot;
    end else if (slot_wait != '0) begin
      slot_wait <= slot_wait - 1'b1;
    end
  end

  // Request credits
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credits <= '0;
    end else if (rreq_credit && !issue && credits != '1) begin
      credits <= credits + 1'b1;
    end else if (issue && !rreq_credit) begin
      credits <= credits - 1'b1;
    end
  end

  // Lowest free tag
  logic [TAGS-1:0] free_now;

  // The window marks a tag busy one cycle after its entry leaves here
  always_comb begin
    free_now = tag_free;
    if (issue) begin
      free_now[tag_next] = 1'b0;
    end
    if (push_valid && !push_marker) begin
      free_now[push_tag] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ready <= 1'b0;
    end else begin
      tag_ready <= free_now != '0;
    end
  end

  always_ff @(posedge clk) begin
    tag_next <= '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (free_now[t]) begin
        tag_next <= TAG_W'(t);
      end
    end
  end

  // End markers
  logic [STREAMS-1:0] mark_now;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      mark_now[s] = stream_mark[s] && !(mark_valid && mark_next == STREAM_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_ready <= 1'b0;
    end else begin
      mark_ready <= mark_now != '0;
    end
  end

  always_ff @(posedge clk) begin
    mark_next <= '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (mark_now[s]) begin
        mark_next <= STREAM_W'(s);
      end
    end
  end

  assign mark_valid = mark_ready && !issue;
  assign mark_stream = mark_next;

  // Drain order entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= issue || mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || mark_valid) begin
      push_marker <= !issue;
      push_tag <= tag_next;
      push_stream <= issue ? plan_stream : mark_next;
      push_start <= plan_src[8:0];
      push_end <= plan_end;
      push_stream_last <= plan_last;
    end
  end

  // Cursor update
  assign advance_valid = issue;
  assign advance_stream = plan_stream;
  assign advance_last = plan_last;
  assign advance_src = {plan_src[ADDR_W-1:9] + 1'b1, 9'd0};
  assign advance_rem = plan_rem;

  // Request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid <= 1'b0;
      rreq_tag <= '0;
      rreq_addr <= '0;
      rreq_len <= '0;
      rreq_func <= '0;
    end else begin
      rreq_valid <= issue;
      if (issue) begin
        rreq_tag <= tag_next;
        rreq_addr <= plan_src;
        rreq_len <= plan_len;
        rreq_func <= plan_func;
      end
    end
  end

endmodule
