// The ack tracker hands out link sequence numbers, keeps one retired bit per
// retry window slot and moves the window base over up to four consecutive
// retired lines a cycle. Each acknowledgment acts in the cycle it arrives: an
// ACK retires its line and cancels a queued retransmit of it, and a NAK queues
// a retransmit unless the line is retired or already queued. A stream is done
// once the base passes the newest line sent before the stream's end.
module mse_ack_tracker
  import mse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_up,
  input  logic [TIMEOUT_W-1:0]   cfg_ack_timeout,

  // Acknowledgments
  input  logic                   ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            ack_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Sender
  input  logic                   send_new,
  input  logic                   send_retry,
  input  logic                   end_valid,
  input  logic [STREAM_W-1:0]    end_stream,
  input  logic                   end_error,
  output logic [SEQ_W-1:0]       next_seq,
  output logic                   window_full,
  output logic                   retry_valid,
  output logic [SEQ_W-1:0]       retry_seq,

  // Stream table
  output logic                   done_valid,
  output logic [STREAM_W-1:0]    done_stream,
  output logic                   done_error,

  // Status
  output logic                   protocol_error,
  output logic                   idle
);

  localparam int COUNT_W = SLOT_W + 1;
  localparam int QUEUE_W = $clog2(RETRY_QUEUE);
  localparam int TIMER_W = TIMEOUT_W + 4;

  logic [SEQ_W-1:0]        base_q;
  logic [SEQ_W-1:0]        next_q;
  logic [COUNT_W-1:0]      count_q;
  logic [WINDOW_LINES-1:0] retired_q;

  logic [SEQ_W-1:0]        entry_q [RETRY_QUEUE];
  logic [RETRY_QUEUE-1:0]  live_q;
  logic [QUEUE_W-1:0]      read_q;
  logic [QUEUE_W-1:0]      write_q;
  logic [QUEUE_W:0]        used_q;

  logic [TIMER_W-1:0]      timer_q;

  logic [STREAMS-1:0]      pending_q;
  logic [SEQ_W-1:0]        done_seq_q [STREAMS];
  logic [STREAMS-1:0]      end_error_q;

  // Acknowledgment decode
  logic [1:0]              ack_kind;
  logic [SEQ_W-1:0]        ack_seq;
  logic [SLOT_W-1:0]       ack_slot;
  logic [SEQ_W-1:0]        ack_offset;
  logic                    ack_in;
  logic                    ack_outstanding;
  logic                    ack_usable;
  logic                    retire;
  logic                    nak_push;
  logic                    bad_kind;
  logic [RETRY_QUEUE-1:0]  slot_match;
  logic [RETRY_QUEUE-1:0]  base_match;
  logic                    queue_full;

  assign ack_kind = ack_data[13:12];
  assign ack_seq = ack_data[SEQ_W-1:0];
  assign ack_slot = ack_seq[SLOT_W-1:0];
  assign ack_in = ack_valid && link_up;
  assign ack_offset = ack_seq - base_q;
  assign ack_outstanding = ack_offset < SEQ_W'(count_q);
  assign ack_usable = ack_in && ack_outstanding && !retired_q[ack_slot];
  assign queue_full = used_q == (QUEUE_W+1)'(RETRY_QUEUE);

  // Live entries belong to outstanding lines, whose slots differ, so slots
  // are compared rather than whole sequence numbers.
  always_comb begin
    for (int i = 0; i < RETRY_QUEUE; i++) begin
      slot_match[i] = live_q[i] && entry_q[i][SLOT_W-1:0] == ack_slot;
      base_match[i] = live_q[i] && entry_q[i][SLOT_W-1:0] == base_q[SLOT_W-1:0];
    end
  end

  assign retire = ack_usable && ack_kind == ACK_KIND_ACK;
  assign nak_push = ack_usable && ack_kind == ACK_KIND_NAK && slot_match == '0 && !queue_full;
  assign bad_kind = ack_in && ack_kind != ACK_KIND_ACK && ack_kind != ACK_KIND_NAK;

  // Four retired bits from each slot
  logic [3:0] run_bits [WINDOW_LINES];

  for (genvar j = 0; j < WINDOW_LINES; j++) begin : g_run
    assign run_bits[j] = {retired_q[(j + 3) % WINDOW_LINES],
                          retired_q[(j + 2) % WINDOW_LINES],
                          retired_q[(j + 1) % WINDOW_LINES],
                          retired_q[j]};
  end

  // Base advance
  logic [3:0] head_bits;
  logic [2:0] advance;

  assign head_bits = run_bits[base_q[SLOT_W-1:0]];

  always_comb begin
    advance = 3'd0;
    if (head_bits[0] && count_q >= COUNT_W'(1)) begin
      advance = 3'd1;
      if (head_bits[1] && count_q >= COUNT_W'(2)) begin
        advance = 3'd2;
        if (head_bits[2] && count_q >= COUNT_W'(3)) begin
          advance = 3'd3;
          if (head_bits[3] && count_q >= COUNT_W'(4)) begin
            advance = 3'd4;
          end
        end
      end
    end
  end

  // Ack timeout
  logic timer_expired;
  logic timeout_push;
  logic base_moves;

  assign base_moves = advance != 3'd0;
  assign timer_expired = cfg_ack_timeout != '0 && timer_q >= {cfg_ack_timeout, 4'b0000};

  // An ACK of the base line in this same cycle is not in the retired bits
  // yet, so it is checked here. Queuing that line would leave a live entry
  // for a retired line, whose slot can then be reused.
  assign timeout_push = timer_expired && !nak_push && !head_bits[0] &&
                        !(retire && ack_slot == base_q[SLOT_W-1:0]) &&
                        base_match == '0 && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n || count_q == '0 || base_moves) begin
      timer_q <= '0;
    end else if (timer_expired) begin
      // A NAK takes the queue's only write port, so the timeout waits.
      if (!nak_push) begin
        timer_q <= '0;
      end
    end else begin
      timer_q <= timer_q + 1'b1;
    end
  end

  // Window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= '0;
      next_q <= '0;
      count_q <= '0;
    end else begin
      base_q <= base_q + SEQ_W'(advance);
      next_q <= next_q + SEQ_W'(send_new);
      count_q <= count_q + COUNT_W'(send_new) - COUNT_W'(advance);
    end
  end

  // Retired bits reset to 1, so free slots read alike after reset and after
  // the base has passed them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_q <= '1;
    end else begin
      for (int j = 0; j < WINDOW_LINES; j++) begin
        if (send_new && next_q[SLOT_W-1:0] == SLOT_W'(j)) begin
          retired_q[j] <= 1'b0;
        end else if (retire && ack_slot == SLOT_W'(j)) begin
          retired_q[j] <= 1'b1;
        end
      end
    end
  end

  assign next_seq = next_q;
  assign window_full = count_q[SLOT_W];

  // Retransmit queue
  logic              push;
  logic [SEQ_W-1:0]  push_seq;
  logic              pop;

  assign push = nak_push || timeout_push;
  assign push_seq = nak_push ? ack_seq : base_q;
  assign retry_valid = live_q[read_q];
  assign retry_seq = entry_q[read_q];

  // A cancelled entry keeps its place and is dropped at the head.
  assign pop = used_q != '0 && (!live_q[read_q] || send_retry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      read_q <= '0;
      write_q <= '0;
      used_q <= '0;
    end else begin
      for (int i = 0; i < RETRY_QUEUE; i++) begin
        if (push && write_q == QUEUE_W'(i)) begin
          live_q[i] <= 1'b1;
        end else if ((retire && slot_match[i]) || (pop && read_q == QUEUE_W'(i))) begin
          live_q[i] <= 1'b0;
        end
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      used_q <= used_q + (QUEUE_W+1)'(push) - (QUEUE_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_seq;
    end
  end

  // Stream done points
  logic [STREAMS-1:0]  passed;
  logic                done_found;
  logic [STREAM_W-1:0] done_pick;
  logic                done_pick_error;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      passed[s] = pending_q[s] && (done_seq_q[s] - base_q) >= SEQ_W'(count_q);
    end
  end

  always_comb begin
    done_found = 1'b0;
    done_pick = '0;
    done_pick_error = 1'b0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (passed[s]) begin
        done_found = 1'b1;
        done_pick = STREAM_W'(s);
        done_pick_error = end_error_q[s];
      end
    end
  end

  // The done point is the newest sequence number sent. With nothing
  // outstanding it is one below the base, so it passes at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (end_valid && end_stream == STREAM_W'(s)) begin
          pending_q[s] <= 1'b1;
        end else if (done_found && done_pick == STREAM_W'(s)) begin
          pending_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (end_valid && end_stream == STREAM_W'(s)) begin
        done_seq_q[s] <= next_q - 1'b1;
        end_error_q[s] <= end_error;
      end
    end
  end

  // Outputs
  logic                done_valid_q;
  logic [STREAM_W-1:0] done_stream_q;
  logic                done_error_q;
  logic                protocol_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_stream_q <= '0;
      done_error_q <= 1'b0;
      protocol_error_q <= 1'b0;
    end else begin
      done_valid_q <= done_found;
      done_stream_q <= done_pick;
      done_error_q <= done_pick_error;
      protocol_error_q <= bad_kind;
    end
  end

  assign done_valid = done_valid_q;
  assign done_stream = done_stream_q;
  assign done_error = done_error_q;
  assign protocol_error = protocol_error_q;
  assign idle = count_q == '0 && used_q == '0 && pending_q == '0 && !done_valid_q;

  // Checks
  function automatic logic [2:0] retired_run(input logic [WINDOW_LINES-1:0] bits,
                                             input logic [SLOT_W-1:0] first,
                                             input logic [COUNT_W-1:0] limit);
    logic [2:0] n;
    logic       open;
    n = 3'd0;
    open = 1'b1;
    for (int k = 0; k < 4; k++) begin
      open = open && bits[first + SLOT_W'(k)] && limit > COUNT_W'(k);
      if (open) begin
        n = 3'(k + 1);
      end
    end
    return n;
  endfunction

  // The checks start after a first reset, because the partition clock can
  // run while rst_n is still unknown and the state random. The flag goes in
  // the antecedent, which is sampled before the edge, because disable iff
  // reads values after it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  base_advance_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen |-> base_q == $past(base_q) + SEQ_W'($past(retired_run(retired_q, base_q[SLOT_W-1:0], count_q))) || $past(!rst_n))
    else $error("base did not move over the retired lines");

  window_bound_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen |-> count_q <= COUNT_W'(WINDOW_LINES) && next_q - base_q == SEQ_W'(count_q))
    else $error("window count out of step");

  slot_reuse_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen |-> !(send_new && (window_full || (retire && ack_slot == next_q[SLOT_W-1:0]))))
    else $error("slot taken while its line is outstanding");

endmodule
