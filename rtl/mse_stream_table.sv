// Stream descriptors and read cursors
//
// Each stream holds its source cursor, the bytes it still has to read and its function
// number. A stream stops issuing after its last read or a failed read, then waits for the
// chunker to queue its end marker. It stays busy until the ack tracker reports it done, so
// late retransmits never meet a new descriptor, and only an idle stream takes one.
module mse_stream_table
  import mse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Descriptor in
  input  logic                         desc_valid,
  input  logic [STREAM_W-1:0]          desc_stream,
  input  logic [ADDR_W-1:0]            desc_src,
  input  logic [ADDR_W-1:0]            desc_dst,
  input  logic [LEN_W-1:0]             desc_len,
  input  logic [FUNC_W-1:0]            desc_func,

  // Load event
  output logic                         load_valid,
  output logic [STREAM_W-1:0]          load_stream,
  output logic [ADDR_W-1:0]            load_src,
  output logic [ADDR_W-1:0]            load_dst,
  output logic [LEN_W-1:0]             load_len,
  output logic [FUNC_W-1:0]            load_func,

  // Cursors to the chunker
  output logic [STREAMS-1:0]           stream_issue,
  output logic [STREAMS-1:0]           stream_mark,
  output logic [STREAMS*ADDR_W-1:0]    cursor_src,
  output logic [STREAMS*LEN_W-1:0]     cursor_rem,
  output logic [STREAMS*FUNC_W-1:0]    cursor_func,

  // Cursor updates from the chunker
  input  logic                         advance_valid,
  input  logic [STREAM_W-1:0]          advance_stream,
  input  logic                         advance_last,
  input  logic [ADDR_W-1:0]            advance_src,
  input  logic [LEN_W-1:0]             advance_rem,
  input  logic                         mark_valid,
  input  logic [STREAM_W-1:0]          mark_stream,

  // Failures and completions
  input  logic [STREAMS-1:0]           read_fail,
  input  logic                         done_valid,
  input  logic [STREAM_W-1:0]          done_stream,
  input  logic                         done_error,

  // Status
  output logic [STREAMS-1:0]           stream_busy,
  output logic [STREAMS-1:0]           stream_error,
  output logic                         desc_reject,
  output logic                         idle
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] MARK  = 2'd2;
  localparam logic [1:0] WAIT  = 2'd3;

  localparam int SLOTS = 1 << STREAM_W;

  logic [1:0]        state [STREAMS];
  logic [ADDR_W-1:0] src [STREAMS];
  logic [LEN_W-1:0]  rem [STREAMS];
  logic [FUNC_W-1:0] func [STREAMS];

  logic [SLOTS-1:0]  idle_slots;
  logic              accept;

  // Acceptance
  always_comb begin
    idle_slots = '0;
    for (int s = 0; s < STREAMS; s++) begin
      idle_slots[s] = state[s] == IDLE;
    end
  end

  assign accept = desc_valid && idle_slots[desc_stream] && desc_len != '0;

  assign load_valid = accept;
  assign load_stream = desc_stream;
  assign load_src = desc_src;
  assign load_dst = desc_dst;
  assign load_len = desc_len;
  assign load_func = desc_func;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_reject <= 1'b0;
    end else begin
      desc_reject <= desc_valid && !accept;
    end
  end

  // Stream states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        state[s] <= IDLE;
      end
      stream_error <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        case (state[s])
          IDLE: begin
            if (accept && desc_stream == STREAM_W'(s)) begin
              state[s] <= ISSUE;
            end
          end
          ISSUE: begin
            if (read_fail[s] || (advance_valid && advance_last && advance_stream == STREAM_W'(s))) begin
              state[s] <= MARK;
            end
          end
          MARK: begin
            if (mark_valid && mark_stream == STREAM_W'(s)) begin
              state[s] <= WAIT;
            end
          end
          default: begin
            if (done_valid && done_stream == STREAM_W'(s)) begin
              state[s] <= IDLE;
            end
          end
        endcase

        if (accept && desc_stream == STREAM_W'(s)) begin
          stream_error[s] <= 1'b0;
        end else if (state[s] != IDLE && read_fail[s]) begin
          stream_error[s] <= 1'b1;
        end else if (state[s] == WAIT && done_valid && done_error && done_stream == STREAM_W'(s)) begin
          stream_error[s] <= 1'b1;
        end
      end
    end
  end

  // Cursors
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (accept && desc_stream == STREAM_W'(s)) begin
        src[s] <= desc_src;
        rem[s] <= desc_len;
        func[s] <= desc_func;
      end else if (advance_valid && advance_stream == STREAM_W'(s)) begin
        src[s] <= advance_src;
        rem[s] <= advance_rem;
      end
    end
  end

  // Outputs
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_issue[s] = state[s] == ISSUE;
      stream_mark[s] = state[s] == MARK;
      stream_busy[s] = state[s] != IDLE;
      cursor_src[s*ADDR_W +: ADDR_W] = src[s];
      cursor_rem[s*LEN_W +: LEN_W] = rem[s];
      cursor_func[s*FUNC_W +: FUNC_W] = func[s];
    end
  end

  assign idle = stream_busy == '0;

endmodule
