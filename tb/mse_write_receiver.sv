// Far side of the write port, which checks every line and answers ACK or NAK
`timescale 1ns/1ps

module mse_write_receiver
  import mse_ref_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,

  input  logic         wr_valid,
  input  logic         wr_beat,
  input  logic [11:0]  wr_seq,
  input  logic [63:0]  wr_addr,
  input  logic [7:0]   wr_func,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic         wr_retry,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_be,
  input  logic [31:0]  wr_parity,
  input  logic         wr_crc_valid,
  input  logic [5:0]   wr_crc_pos,
  input  logic [31:0]  wr_crc,
  output logic         wr_credit,
  input  logic         wr_up,

  output logic         ack_valid,
  output logic [63:0]  ack_data,
  output logic         ack_idle,
  input  logic         ack_up
);

  typedef struct packed {
    logic [11:0] seq;
    logic [63:0] addr;
    logic [7:0]  func;
    logic        first;
    logic        last;
    logic        retry;
    logic        crc_valid;
    logic [5:0]  crc_pos;
    logic [31:0] crc;
  } header_t;

  typedef struct packed {
    longint      due;
    logic [11:0] seq;
    logic [1:0]  kind;
  } response_t;

  localparam int STATE_NONE = 0;
  localparam int STATE_WAIT = 1;
  localparam int STATE_NAKED = 2;
  localparam int STATE_LOST = 3;
  localparam int STATE_ACKED = 4;

  localparam logic [1:0] KIND_ACK = 2'd1;
  localparam logic [1:0] KIND_NAK = 2'd2;

  // A retransmission may already be on its way when the ACK lands
  localparam int RETRY_GRACE = 24;
  localparam int TIMEOUT_SLACK = 64;

  rng random;

  // Lines of this link epoch, by sequence number
  int           line_state [SEQ_COUNT];
  header_t      line_header [SEQ_COUNT];
  logic [63:0]  line_be [SEQ_COUNT];
  logic [511:0] line_data [SEQ_COUNT];
  transfer      line_xfer [SEQ_COUNT];
  int           line_write [SEQ_COUNT];
  longint       line_ack [SEQ_COUNT];
  longint       line_nak [SEQ_COUNT];
  longint       line_retx [SEQ_COUNT];
  longint       line_sent [SEQ_COUNT];
  bit           line_held [SEQ_COUNT];
  bit           line_contended [SEQ_COUNT];
  bit           line_timeout_flagged [SEQ_COUNT];

  int newest = 0;
  int base = 0;
  longint base_move_cycle = 0;
  longint no_credit_cycle = 0;
  longint last_nak_cycle = -10000;
  int naks_waiting = 0;
  int naks_planned = 0;

  response_t responses[$];

  // Beat assembly
  bit have_first = 0;
  longint first_cycle = 0;
  header_t first_header = '0;
  logic [255:0] first_data = '0;
  logic [31:0] first_be = '0;

  // Link and credits
  bit up_q = 0;
  int credit_held = 0;
  int credit_to_grant = 0;
  int credit_owed = 0;
  longint credit_due[$];
  bit flushing = 0;
  longint flush_cycle = 0;
  longint idle_cycle = -100;
  logic credit_q = '0;
  logic credit_first = '0;
  logic ack_q = '0;
  logic [63:0] ack_data_q = '0;
  logic ack_first = '0;

  assign wr_credit = credit_q | credit_first;
  assign ack_valid = ack_q | ack_first;
  assign ack_data = ack_first ? {50'd0, KIND_ACK, 12'd100} : ack_data_q;

  initial begin
    credit_q = 1'b0;
    credit_first = 1'b0;
    ack_q = 1'b0;
    ack_data_q = '0;
    ack_first = 1'b0;
    ack_idle = 1'b1;
    for (int i = 0; i < SEQ_COUNT; i++) begin
      line_state[i] = STATE_NONE;
      line_header[i] = '0;
      line_be[i] = '0;
      line_data[i] = '0;
      line_write[i] = -1;
      line_ack[i] = 0;
      line_nak[i] = 0;
      line_retx[i] = -1;
      line_sent[i] = 0;
      line_held[i] = 0;
      line_contended[i] = 0;
      line_timeout_flagged[i] = 0;
    end
  end

  // A credit and a stale ACK in the first cycle after the link rises
  always @(posedge wr_up) begin
    if (first_cycle_access) begin
      #(skew_ns);
      credit_first <= 1'b1;
      @(posedge clk);
      #(skew_ns);
      credit_first <= 1'b0;
    end
  end

  always @(posedge ack_up) begin
    if (first_cycle_access) begin
      #(skew_ns);
      ack_first <= 1'b1;
      @(posedge clk);
      #(skew_ns);
      ack_first <= 1'b0;
    end
  end

  function automatic header_t header_now();
    header_t h;
    h.seq = wr_seq;
    h.addr = wr_addr;
    h.func = wr_func;
    h.first = wr_first;
    h.last = wr_last;
    h.retry = wr_retry;
    h.crc_valid = wr_crc_valid;
    h.crc_pos = wr_crc_pos;
    h.crc = wr_crc;
    return h;
  endfunction

  function automatic void schedule(int seq, logic [1:0] kind, int delay);
    response_t r;
    r.due = cycle + delay;
    r.seq = seq[11:0];
    r.kind = kind;
    responses.push_back(r);
  endfunction

  function automatic void mark_contended();
    for (int i = base; i < newest; i++) begin
      if (line_state[i % SEQ_COUNT] == STATE_NAKED) line_contended[i % SEQ_COUNT] = 1;
    end
  endfunction

  // Exact comparison against the reference write list
  function automatic string compare_exact(transfer t, write_t w, header_t h, logic [63:0] be, logic [511:0] data);
    int start;
    int stop;
    start = 0;
    while (start < 64 && !be[start]) start++;
    stop = 63;
    while (stop > 0 && !be[stop]) stop--;
    if (h.addr != w.addr) return $sformatf("address %h, expected %h", h.addr, w.addr);
    if (start != w.start || stop != w.stop)
      return $sformatf("bytes %0d..%0d, expected %0d..%0d", start, stop, w.start, w.stop);
    if (h.first != w.first || h.last != w.last)
      return $sformatf("first/last %0d/%0d, expected %0d/%0d", h.first, h.last, w.first, w.last);
    if (h.crc_valid != w.crc_valid)
      return $sformatf("crc_valid %0d, expected %0d", h.crc_valid, w.crc_valid);
    if (w.crc_valid && (h.crc_pos != w.crc_pos || h.crc != w.crc))
      return $sformatf("crc %h at %0d, expected %h at %0d", h.crc, h.crc_pos, w.crc, w.crc_pos);
    for (int i = start; i <= stop; i++) begin
      logic [7:0] expected;
      expected = src_byte(t.src + (w.addr + i - t.dst));
      if (data[8*i +: 8] != expected)
        return $sformatf("byte %0d is %h, expected %h", i, data[8*i +: 8], expected);
    end
    return "";
  endfunction

  // A stream with a failed read may write any correct part of what came
  // before the failed chunk, and nothing from it or after it.
  function automatic string compare_partial(transfer t, header_t h, logic [63:0] be, logic [511:0] data);
    longint unsigned limit;
    limit = t.fail_offset();
    for (int i = 0; i < 64; i++) begin
      logic [63:0] offset;
      if (!be[i]) continue;
      offset = h.addr + i - t.dst;
      if (offset >= limit) return $sformatf("byte at offset %0d is at or past the failed chunk", offset);
      if (data[8*i +: 8] != src_byte(t.src + offset))
        return $sformatf("byte at offset %0d is %h, expected %h", offset, data[8*i +: 8], src_byte(t.src + offset));
    end
    if (h.crc_valid) begin
      logic [63:0] offset;
      bit found;
      offset = h.addr + h.crc_pos - t.dst;
      found = 0;
      foreach (t.chunks[k]) begin
        if (k < t.fail_chunk && t.chunks[k].offset + t.chunks[k].len - 1 == offset && t.chunks[k].crc == h.crc)
          found = 1;
      end
      if (!found) return $sformatf("crc %h at %0d matches no chunk before the failed one", h.crc, h.crc_pos);
    end
    if (h.crc_valid) begin
      foreach (t.chunks[k]) begin
        if (t.chunks[k].offset + t.chunks[k].len - 1 == h.addr + h.crc_pos - t.dst) t.crc_seen[k] = 1;
      end
    end
    return "";
  endfunction

  function automatic void new_line(int seq, header_t h, logic [63:0] be, logic [511:0] data);
    transfer t;
    string problem;

    if (seq != newest % SEQ_COUNT)
      fail($sformatf("new line seq %0d, expected %0d", seq, newest % SEQ_COUNT));
    if (line_state[seq] != STATE_NONE && line_state[seq] != STATE_ACKED)
      fail($sformatf("new line reuses outstanding seq %0d", seq));
    if (newest - base >= 256)
      fail($sformatf("new line seq %0d with %0d lines already outstanding", seq, newest - base));
    if (newest > 0 && newest % SEQ_COUNT == 0) seq_wraps++;
    newest++;
    next_seq = newest % SEQ_COUNT;

    line_state[seq] = STATE_WAIT;
    line_header[seq] = h;
    line_be[seq] = be;
    line_data[seq] = data;
    line_write[seq] = -1;
    line_retx[seq] = -1;
    line_held[seq] = 0;
    line_contended[seq] = 0;
    line_timeout_flagged[seq] = 0;
    line_sent[seq] = cycle;
    if (retx_count.exists(seq)) retx_count.delete(seq);
    if (retx_at.exists(seq)) retx_at.delete(seq);

    t = find(h.func);
    line_xfer[seq] = t;
    if (t == null) begin
      fail($sformatf("write seq %0d for unknown function %h", seq, h.func));
    end else if (t.reject) begin
      fail($sformatf("write for rejected descriptor, %s", t.name()));
    end else if (t.aborted) begin
      fail($sformatf("write after the stream was aborted, %s", t.name()));
    end else if (t.run_epoch != epoch) begin
      fail($sformatf("write in a link epoch without reads, %s", t.name()));
    end else if (t.next_write >= t.writes.size()) begin
      if (t.fail_chunk < 0) fail($sformatf("write beyond the end of the stream, %s", t.name()));
      else begin
        problem = compare_partial(t, h, be, data);
        if (problem != "") fail($sformatf("%s seq %0d: %s", t.name(), seq, problem));
      end
    end else begin
      problem = compare_exact(t, t.writes[t.next_write], h, be, data);
      if (problem == "") begin
        if (t.writes[t.next_write].crc_valid) t.crc_seen[t.writes[t.next_write].chunk] = 1;
        line_write[seq] = t.next_write;
        t.next_write++;
      end else if (t.fail_chunk >= 0) begin
        problem = compare_partial(t, h, be, data);
        if (problem != "") fail($sformatf("%s seq %0d: %s", t.name(), seq, problem));
      end else begin
        fail($sformatf("%s write %0d (seq %0d): %s", t.name(), t.next_write, seq, problem));
        t.next_write++;
      end
    end

    // Response
    if (hold_next > 0) begin
      hold_next--;
      held_seqs.push_back(seq);
      line_held[seq] = 1;
    end else if (lose_line >= 0 && wr_new_lines == lose_line) begin
      line_state[seq] = STATE_LOST;
      lose_line = -1;
    end else if (random.chance(nak_every) && cycle - last_nak_cycle >= nak_gap &&
                 naks_waiting == 0 && naks_planned == 0) begin
      schedule(seq, KIND_NAK, random.range(ack_min, ack_max));
      naks_planned++;
      last_nak_cycle = cycle;
    end else begin
      schedule(seq, KIND_ACK, random.range(ack_min, ack_max));
    end
    wr_new_lines++;
  endfunction

  function automatic void retransmission(int seq, header_t h, logic [63:0] be, logic [511:0] data);
    header_t original;
    longint reference;

    wr_retransmits++;
    if (retx_count.exists(seq)) retx_count[seq]++;
    else retx_count[seq] = 1;
    retx_at[seq] = cycle;
    if (line_state[seq] == STATE_NONE) begin
      fail($sformatf("retransmission of seq %0d, which was never sent", seq));
      return;
    end
    original = line_header[seq];
    original.retry = 1'b1;
    if (h != original || be != line_be[seq] || data != line_data[seq])
      fail($sformatf("retransmission of seq %0d differs from the original line", seq));

    // The engine's timer runs from the last base move, or from the send of a
    // line that found nothing outstanding
    reference = base_move_cycle > line_sent[seq] ? base_move_cycle : line_sent[seq];
    case (line_state[seq])
      STATE_ACKED: begin
        if (no_retransmit.exists(seq) || cycle - line_ack[seq] > RETRY_GRACE)
          fail($sformatf("retransmission of seq %0d, acknowledged %0d cycles before", seq, cycle - line_ack[seq]));
        schedule(seq, KIND_ACK, random.range(ack_min, ack_max));
      end
      STATE_NAKED: begin
        line_state[seq] = STATE_WAIT;
        naks_waiting--;
        schedule(seq, KIND_ACK, random.range(ack_min, ack_max));
      end
      STATE_LOST, STATE_WAIT: begin
        if (line_state[seq] == STATE_WAIT && line_retx[seq] >= 0 && cycle - line_retx[seq] <= RETRY_GRACE) begin
          // queued twice, by a NAK and by the timer
        end else begin
          wr_timeouts++;
          if (seq != base % SEQ_COUNT)
            fail($sformatf("unrequested retransmission of seq %0d, which is not the base %0d", seq, base % SEQ_COUNT));
          else if (cycle - reference < ack_timeout_cycles - 4)
            fail($sformatf("ack timeout retransmitted seq %0d after %0d cycles, timeout %0d",
                           seq, cycle - reference, ack_timeout_cycles));
        end
        if (line_state[seq] == STATE_LOST) begin
          line_state[seq] = STATE_WAIT;
          schedule(seq, KIND_ACK, random.range(ack_min, ack_max));
        end
      end
      default: ;
    endcase
    line_retx[seq] = cycle;
  endfunction

  function automatic void acknowledge(int seq, logic [1:0] kind);
    transfer t;
    longint at;
    at = cycle + 1;
    if (kind == KIND_ACK && (line_state[seq] == STATE_WAIT || line_state[seq] == STATE_NAKED ||
                             line_state[seq] == STATE_LOST)) begin
      if (line_state[seq] == STATE_NAKED) naks_waiting--;
      line_state[seq] = STATE_ACKED;
      line_ack[seq] = at;
      t = line_xfer[seq];
      if (t != null && !t.aborted) begin
        for (int i = 0; i < 64; i++) begin
          if (line_be[seq][i]) begin
            longint offset;
            offset = line_header[seq].addr + i - t.dst;
            if (offset >= 0 && offset < t.len) t.written[offset] = 1;
            t.acked_bytes++;
          end
        end
        t.acked_writes++;
        if (t.fail_chunk < 0 && line_write[seq] >= 0 && t.acked_writes == t.writes.size() &&
            t.next_write == t.writes.size()) begin
          t.complete = 1;
          t.complete_cycle = at;
        end
      end
      while (base < newest && line_state[base % SEQ_COUNT] == STATE_ACKED) begin
        base++;
        base_move_cycle = at;
      end
    end else if (kind == KIND_NAK && line_state[seq] == STATE_WAIT) begin
      if (naks_waiting > 0 || credit_held == 0) begin
        mark_contended();
        line_contended[seq] = 1;
      end
      line_state[seq] = STATE_NAKED;
      line_nak[seq] = at;
      naks_sent++;
      naks_waiting++;
    end
  endfunction

  function automatic void new_epoch();
    for (int i = 0; i < SEQ_COUNT; i++) line_state[i] = STATE_NONE;
    newest = 0;
    base = 0;
    naks_waiting = 0;
    naks_planned = 0;
    next_seq = 0;
    retx_count.delete();
    retx_at.delete();
    no_retransmit.delete();
    held_seqs.delete();
    manual_seq.delete();
    manual_kind.delete();
  endfunction

  always @(posedge clk) begin
    bit up;
    bit credit_next;
    header_t h;

    // The ports are watched only once the reset has acted, because the
    // gate-level runs start from random states
    if (ports_on) begin
      if (random == null) random = new(seed ^ 32'h0000_3B1E);
      up = wr_up;

      // Credits seen by the engine
      if (wr_credit && up) credit_held++;

      // Beats
      if (wr_valid && !wr_up) begin
        fail("write beat while wr_up is low");
        have_first = 0;
      end else if (wr_valid) begin
        h = header_now();
        if (byte_parity(wr_data) != wr_parity) fail($sformatf("write parity wrong on seq %0d beat %0d", wr_seq, wr_beat));
        if (window_on) window_wr_bytes += $countones(wr_be);
        if (!wr_beat) begin
          if (have_first) fail("beat 0 of a new line before beat 1 of the last");
          if (credit_held <= 0) fail("write line without a credit");
          else credit_held--;
          have_first = 1;
          first_cycle = cycle;
          first_header = h;
          first_data = wr_data;
          first_be = wr_be;
          if (wr_retry) begin
            int seq;
            seq = wr_seq;
            for (int i = base; i < newest; i++) begin
              if (i % SEQ_COUNT != seq && line_state[i % SEQ_COUNT] == STATE_NAKED) line_contended[i % SEQ_COUNT] = 1;
            end
            if (line_state[seq] == STATE_NAKED && line_retx[seq] < line_nak[seq]) begin
              nak_measured++;
              if (!line_contended[seq] && int'(cycle - line_nak[seq]) > nak_worst) nak_worst = int'(cycle - line_nak[seq]);
            end
          end
        end else begin
          if (!have_first || first_cycle != cycle - 1) begin
            fail("beat 1 without beat 0 in the cycle before");
          end else if (h != first_header) begin
            fail($sformatf("header differs between the beats of seq %0d", wr_seq));
          end else begin
            logic [63:0] be;
            logic [511:0] line;
            int start;
            int stop;
            be = {wr_be, first_be};
            start = 0;
            while (start < 63 && !be[start]) start++;
            stop = 63;
            while (stop > 0 && !be[stop]) stop--;
            if (h.addr[5:0] != 6'd0) fail($sformatf("write address %h not line aligned", h.addr));
            if (be == 0) fail($sformatf("write seq %0d enables no byte", wr_seq));
            line = {wr_data, first_data};
            for (int i = 0; i < 64; i++) begin
              if (!be[i] && line[8*i +: 8] != 8'd0) begin
                fail($sformatf("write seq %0d disabled byte %0d not zero", wr_seq, i));
                break;
              end
            end
            for (int i = start; i <= stop; i++) begin
              if (!be[i]) fail($sformatf("write seq %0d byte enables not contiguous", wr_seq));
            end
            if (h.crc_valid && (h.crc_pos < start || h.crc_pos > stop))
              fail($sformatf("write seq %0d crc position outside the enabled bytes", wr_seq));
            wr_lines++;
            if (!h.retry) new_line(wr_seq, h, be, line);
            else retransmission(wr_seq, h, be, line);
            credit_owed++;
            if (!wr_credit_batch) begin
              credit_due.push_back(cycle + wr_credit_delay);
              credit_owed--;
            end
          end
          have_first = 0;
        end
      end else if (have_first) begin
        // A line cut off by the link going down is lost, as it should be
        if (wr_up) fail("the beats of a line are not in consecutive cycles");
        have_first = 0;
      end

      if (credit_held == 0) begin
        mark_contended();
        no_credit_cycle = cycle;
      end

      // Link fall drops credits and holds ack_idle low while answers drain
      if (!up && up_q) begin
        credit_held = 0;
        credit_to_grant = 0;
        credit_owed = 0;
        credit_due.delete();
        have_first = 0;
        if (responses.size() > 0 || manual_seq.size() > 0) begin
          flushing = 1;
          flush_cycle = cycle + ack_idle_hold;
        end else begin
          idle_cycle = cycle - 1;
        end
        new_epoch();
      end

      // At the link rise the engine must have seen ack_idle high for two cycles
      if (up && !up_q) begin
        if (flushing) fail("link rose while ack_idle was low");
        else if (cycle < idle_cycle + 3)
          fail($sformatf("link rose %0d cycles after ack_idle went high", cycle - idle_cycle));
        credit_to_grant = wr_credits - (first_cycle_access ? 1 : 0);
        new_epoch();
      end
      up_q = up;

      if (flushing && cycle >= flush_cycle) begin
        responses.delete();
        manual_seq.delete();
        manual_kind.delete();
        flushing = 0;
        idle_cycle = cycle;
      end

      // Ack timeout must retransmit a base line that got no usable answer
      if (up && base < newest) begin
        int seq;
        longint reference;
        seq = base % SEQ_COUNT;
        reference = base_move_cycle;
        if (line_sent[seq] > reference) reference = line_sent[seq];
        if (line_retx[seq] > reference) reference = line_retx[seq];
        if (no_credit_cycle > reference) reference = no_credit_cycle;
        if ((line_state[seq] == STATE_LOST || line_state[seq] == STATE_NAKED) && !line_timeout_flagged[seq] &&
            cycle > reference + ack_timeout_cycles + TIMEOUT_SLACK) begin
          fail($sformatf("base seq %0d not retransmitted %0d cycles after the base stopped", seq, cycle - reference));
          line_timeout_flagged[seq] = 1;
        end
      end

      // Write credits
      if (credit_owed > 0 && (!wr_credit_batch ||
                              (credit_held == 0 && credit_due.size() == 0 && credit_to_grant == 0))) begin
        for (int i = 0; i < credit_owed; i++) credit_due.push_back(cycle + wr_credit_delay);
        credit_owed = 0;
      end
      credit_next = 0;
      if (up && credit_to_grant > 0) begin
        credit_next = 1;
        credit_to_grant--;
      end else if (up && !wr_credit_pause && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        credit_next = 1;
        void'(credit_due.pop_front());
      end
      credit_q <= credit_next;

      // Answers, test commands first
      ack_q <= 1'b0;
      if (up && !flushing) begin
        if (manual_seq.size() > 0) begin
          int seq;
          logic [1:0] kind;
          seq = manual_seq.pop_front();
          kind = manual_kind.pop_front();
          ack_q <= 1'b1;
          ack_data_q <= {50'd0, kind, seq[11:0]};
          acknowledge(seq % SEQ_COUNT, kind);
        end else begin
          int pick;
          pick = -1;
          foreach (responses[i]) begin
            if (responses[i].due <= cycle && (pick < 0 || responses[i].due < responses[pick].due)) pick = i;
          end
          if (pick >= 0) begin
            ack_q <= 1'b1;
            ack_data_q <= {50'd0, responses[pick].kind, responses[pick].seq};
            acknowledge(responses[pick].seq, responses[pick].kind);
            if (responses[pick].kind == KIND_NAK) naks_planned--;
            responses.delete(pick);
          end
        end
      end

      ack_idle <= responses.size() == 0 && manual_seq.size() == 0 && !flushing;
      wr_credit_level = credit_held;
      outstanding_writes = newest - base;
      epoch_lines = newest;
    end
  end

endmodule
