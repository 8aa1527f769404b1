// Far side of the read port, with the source memory and out-of-order completions
`timescale 1ns/1ps

module mse_read_responder
  import mse_ref_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,

  input  logic         rreq_valid,
  input  logic [4:0]   rreq_tag,
  input  logic [63:0]  rreq_addr,
  input  logic [9:0]   rreq_len,
  input  logic [7:0]   rreq_func,
  output logic         rreq_credit,
  input  logic         rreq_up,

  output logic         cpl_valid,
  output logic [4:0]   cpl_tag,
  output logic [3:0]   cpl_beat,
  output logic [1:0]   cpl_status,
  output logic [255:0] cpl_data,
  output logic [31:0]  cpl_parity,
  output logic         cpl_idle,
  input  logic         cpl_credit,
  input  logic         cpl_up
);

  // Each line is planned against its own deadline, drawn up to `spread`
  // cycles before the read's bound, so that the lines of neighbouring reads
  // mix. The bound itself is the request cycle plus the round trip.
  typedef struct packed {
    logic [4:0]  tag;
    logic [2:0]  line;
    longint      deadline;
    longint      bound;
    int unsigned key;
    logic [1:0]  kind;
  } cpl_line_t;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_PARITY = 2'd2;
  localparam logic [1:0] KIND_STRAY = 2'd3;

  rng random;

  // Reads in flight, by tag
  bit          tag_busy [32] = '{default: 0};
  transfer     tag_xfer [32];
  logic [63:0] tag_addr [32] = '{default: 0};
  int unsigned tag_len [32] = '{default: 0};
  int          tag_left [32] = '{default: 0};
  int          tag_pending [32] = '{default: 0};
  longint      tag_bound [32] = '{default: 0};
  longint      tag_order [32] = '{default: 0};
  bit          tag_duplicate [32] = '{default: 0};
  longint      issued = 0;
  longint      last_request = -1000;
  int          last_request_lines = 0;

  // Lines waiting to be sent
  cpl_line_t pending[$];
  cpl_line_t urgent[$];
  cpl_line_t withheld[$];
  int plan_index = 0;
  longint plan_cycle = 0;
  bit plan_stale = 1;

  // Link and credits
  bit up_q = 0;
  int req_held = 0;
  int req_to_grant = 0;
  int req_owed = 0;
  longint credit_due[$];
  int cpl_cred = 0;
  bit flushing = 0;
  longint flush_cycle = 0;
  longint idle_cycle = -100;
  logic credit_q = '0;
  logic credit_first = '0;
  bit second_beat = 0;
  cpl_line_t current = '0;
  logic [511:0] current_data = '0;

  // Completion credits owed by the engine, each due 5 cycles after its line's
  // second beat. A beat is driven here one edge before the engine takes it, so
  // the count from the drive is one more.
  localparam int CPL_CREDIT_CYCLES = 5 + 1;
  longint cpl_credit_due[$];
  longint cpl_credit_last = 0;
  int cpl_credit_first = 0;

  assign rreq_credit = credit_q | credit_first;

  initial begin
    credit_q = 1'b0;
    credit_first = 1'b0;
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_beat = '0;
    cpl_status = '0;
    cpl_data = '0;
    cpl_parity = '0;
    cpl_idle = 1'b1;
  end

  // A credit in the first cycle after the link rises
  always @(posedge rreq_up) begin
    if (first_cycle_access) begin
      #(skew_ns);
      credit_first <= 1'b1;
      @(posedge clk);
      #(skew_ns);
      credit_first <= 1'b0;
    end
  end

  // Lines are placed backwards from the latest deadline, each slot taking at
  // random one of the lines whose deadline allows it. The line placed earliest
  // is the one to send, no sooner than its planned cycle.
  function automatic int plan(output longint start);
    int count;
    int next;
    int pool[$];
    int best;
    int chosen;
    longint slot;

    count = pending.size();
    next = count - 1;
    chosen = -1;
    slot = pending[count - 1].deadline;
    start = 0;
    for (int k = 0; k < count; k++) begin
      if (pool.size() == 0 && pending[next].deadline < slot) slot = pending[next].deadline;
      while (next >= 0 && pending[next].deadline >= slot) begin
        pool.push_back(next);
        next--;
      end
      best = 0;
      for (int p = 1; p < pool.size(); p++) begin
        if (pending[pool[p]].key > pending[pool[best]].key) best = p;
      end
      chosen = pool[best];
      start = slot - 2;
      pool.delete(best);
      slot -= 2;
    end
    return chosen;
  endfunction

  // Latest cycle at which sending can start with every read still meeting its
  // bound, which is the minimum over bounds B of B - 2 x (lines due by B). One
  // line of skip_tag counts as already sent.
  function automatic longint latest_start(int skip_tag);
    int order[$];
    int due;
    longint start;
    for (int i = 0; i < 32; i++) begin
      if (tag_pending[i] > 0) order.push_back(i);
    end
    order.sort() with (tag_bound[item]);
    due = 0;
    start = 64'h3FFF_FFFF_FFFF_FFFF;
    foreach (order[k]) begin
      due += tag_pending[order[k]] - (order[k] == skip_tag ? 1 : 0);
      if (due > 0 && tag_bound[order[k]] - 2 * due < start) start = tag_bound[order[k]] - 2 * due;
    end
    return start;
  endfunction

  function automatic int most_urgent();
    int best;
    best = 0;
    foreach (pending[i]) begin
      if (pending[i].bound < pending[best].bound) best = i;
    end
    return best;
  endfunction

  function automatic void insert_pending(cpl_line_t entry);
    int position;
    position = pending.size();
    while (position > 0 && pending[position - 1].deadline > entry.deadline) position--;
    pending.insert(position, entry);
    tag_pending[entry.tag]++;
    plan_stale = 1;
  endfunction

  function automatic logic [511:0] line_data(cpl_line_t entry);
    logic [511:0] data;
    logic [63:0] base;
    logic [63:0] low;
    logic [63:0] high;
    base = {tag_addr[entry.tag][63:9], entry.line, 6'd0};
    low = tag_addr[entry.tag];
    high = tag_addr[entry.tag] + tag_len[entry.tag] - 1;
    for (int i = 0; i < 64; i++) begin
      logic [7:0] value;
      value = src_byte(base + i);
      if (base + i < low || base + i > high || entry.kind == KIND_STRAY) value = ~value;
      if (entry.kind == KIND_STATUS) value = 8'h00;
      data[8*i +: 8] = value;
    end
    return data;
  endfunction

  function automatic int beat_bytes(cpl_line_t entry, int half);
    logic [63:0] base;
    logic [63:0] low;
    logic [63:0] high;
    int count;
    if (entry.kind != KIND_DATA) return 0;
    base = {tag_addr[entry.tag][63:9], entry.line, 6'd0} + 32 * half;
    low = tag_addr[entry.tag];
    high = tag_addr[entry.tag] + tag_len[entry.tag] - 1;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      if (base + i >= low && base + i <= high) count++;
    end
    return count;
  endfunction

  task automatic drive_beat(int half);
    logic [255:0] data;
    logic [31:0] parity;
    data = current_data[256*half +: 256];
    parity = byte_parity(data);
    if (current.kind == KIND_PARITY && half == 0) parity[5] = ~parity[5];
    cpl_valid <= 1'b1;
    cpl_tag <= current.tag;
    cpl_beat <= {current.line, half[0]};
    cpl_status <= current.kind == KIND_STATUS ? 2'd2 : 2'd0;
    cpl_data <= data;
    cpl_parity <= parity;
    if (window_on) window_cpl_bytes += beat_bytes(current, half);
  endtask

  task automatic start_line(cpl_line_t entry);
    current = entry;
    current_data = line_data(entry);
    cpl_cred--;
    second_beat = 1;
    drive_beat(0);
  endtask

  function automatic void finish_line();
    transfer t;
    cpl_lines++;
    if (current.kind == KIND_STRAY) return;
    t = tag_xfer[current.tag];
    if (current.kind != KIND_DATA && t != null && t.fail_cycle < 0) t.fail_cycle = cycle;
    if (cycle + 1 > current.bound) late_lines++;
    if (tag_duplicate[current.tag]) begin
      cpl_line_t copy;
      copy = current;
      copy.kind = KIND_STRAY;
      urgent.push_front(copy);
      tag_duplicate[current.tag] = 0;
    end
    tag_left[current.tag]--;
    if (tag_left[current.tag] == 0) begin
      tag_busy[current.tag] = 0;
      outstanding_reads--;
      for (int i = 0; i < 32; i++) begin
        if (tag_busy[i] && tag_order[i] < tag_order[current.tag]) begin
          reads_out_of_order++;
          break;
        end
      end
    end
  endfunction

  // The eight credits after the link rises come in consecutive cycles. Every
  // later one comes exactly its fixed time after its line, or in the cycle
  // after the one before it while credits are backed up.
  function automatic void check_cpl_credit();
    if (cpl_credit_first > 0) begin
      if (cpl_credit_first < mse_pkg::CPL_CREDITS && cycle != cpl_credit_last + 1)
        fail($sformatf("completion credit %0d of the first %0d not in the cycle after the one before",
                       mse_pkg::CPL_CREDITS - cpl_credit_first + 1, mse_pkg::CPL_CREDITS));
      cpl_credit_first--;
    end else if (cpl_credit_due.size() == 0) begin
      fail("completion credit without a line to return it for");
    end else begin
      longint due;
      due = cpl_credit_due.pop_front();
      if (due < cpl_credit_last + 1) due = cpl_credit_last + 1;
      if (cycle != due)
        fail($sformatf("completion credit %0d cycles %s its due cycle", cycle > due ? cycle - due : due - cycle,
                       cycle > due ? "after" : "before"));
    end
    cpl_credit_last = cycle;
  endfunction

  // Round robin. The pick skips the two streams already in the issue pipeline,
  // so a stream that joins can delay another by one turn, and between two
  // reads of a waiting stream each other stream issues at most twice.
  function automatic void check_round_robin(transfer t);
    foreach (transfers[i]) begin
      transfer other;
      other = transfers[i];
      if (other == t || !other.waiting || other.stream == t.stream) continue;
      if (other.load_epoch != epoch || other.reject || other.may_skip || other.aborted) continue;
      if (other.fail_chunk >= 0 || other.next_read >= other.chunks.size()) continue;
      other.passed_by[t.stream]++;
      if (other.passed_by[t.stream] > 2)
        fail($sformatf("round robin: %s issued %0d times while %s waited with reads left", t.name(),
                       other.passed_by[t.stream], other.name()));
    end
    t.passed_by = '{default: 0};
  endfunction

  // While request credits come one at a time, two reads are already planned
  // when each credit arrives. A read is therefore picked as the one two places
  // before it issues, and goes to the first stream after the last read's, in
  // number order, that then had reads left, skipping the two planned streams.
  int rr_stream[$];
  bit [15:0] rr_wanting[$];
  bit rr_was_paced[$];

  function automatic void check_paced_order(transfer t);
    bit [15:0] wanting;
    int n;
    wanting = '0;
    foreach (transfers[i]) begin
      transfer other;
      other = transfers[i];
      if (!other.waiting || other.load_epoch != epoch || other.reject || other.may_skip || other.aborted) continue;
      if (other.fail_chunk < 0 && other.next_read < other.chunks.size()) wanting[other.stream] = 1;
    end
    n = rr_stream.size();
    if (rr_paced && n >= 2 && rr_was_paced[n - 2] && rr_was_paced[n - 1]) begin
      int previous;
      int last;
      int expected;
      previous = rr_stream[n - 2];
      last = rr_stream[n - 1];
      expected = -1;
      for (int k = 1; k <= mse_pkg::STREAMS && expected < 0; k++) begin
        int s;
        s = (last + k) % mse_pkg::STREAMS;
        if (s != previous && s != last && rr_wanting[n - 2][s]) expected = s;
      end
      if (expected >= 0 && t.stream != expected)
        fail($sformatf("round robin: stream %0d read after streams %0d and %0d, expected stream %0d", t.stream,
                       previous, last, expected));
    end
    prior_read_stream = last_read_stream;
    last_read_stream = t.stream;
    rr_stream.push_back(t.stream);
    rr_wanting.push_back(wanting);
    rr_was_paced.push_back(rr_paced);
    if (rr_stream.size() > 2) begin
      void'(rr_stream.pop_front());
      void'(rr_wanting.pop_front());
      void'(rr_was_paced.pop_front());
    end
  endfunction

  function automatic void check_request(output transfer t, output int chunk);
    int unsigned tag;
    tag = rreq_tag;
    chunk = -1;
    t = find(rreq_func);
    if (rreq_len == 0 || rreq_len > 512)
      fail($sformatf("read length %0d out of range", rreq_len));
    if (cycle - last_request < 2 * last_request_lines)
      fail($sformatf("read request %0d cycles after a read of %0d lines", cycle - last_request, last_request_lines));
    if (int'(rreq_addr[8:0]) + int'(rreq_len) > BLOCK_BYTES)
      fail($sformatf("read %h+%0d crosses a 512-byte boundary", rreq_addr, rreq_len));
    if (tag_busy[tag])
      fail($sformatf("tag %0d reused while its completions are outstanding", tag));
    if (quarantined[tag])
      fail($sformatf("quarantined tag %0d reused before a link restart", tag));
    if (t == null) begin
      fail($sformatf("read for unknown function %h", rreq_func));
      return;
    end
    if (t.reject) fail($sformatf("read for rejected descriptor, %s", t.name()));
    if (t.aborted) fail($sformatf("read after the stream was aborted, %s", t.name()));
    if (t.run_epoch != epoch) begin
      if (t.run_epoch >= 0) fail($sformatf("descriptor ran in two link epochs, %s", t.name()));
      t.run_epoch = epoch;
    end
    if (t.fail_cycle >= 0 && cycle > t.fail_cycle + rtt_cycles + 64)
      fail($sformatf("stream still issuing long after a failed read, %s", t.name()));
    if (t.next_read >= t.chunks.size()) begin
      fail($sformatf("read beyond the end of the stream, %s", t.name()));
      return;
    end
    if (t.chunks[t.next_read].addr != rreq_addr || t.chunks[t.next_read].len != rreq_len)
      fail($sformatf("%s read %0d: got %h+%0d, expected %h+%0d", t.name(), t.next_read,
                     rreq_addr, rreq_len, t.chunks[t.next_read].addr, t.chunks[t.next_read].len));
    check_round_robin(t);
    check_paced_order(t);
    chunk = t.next_read;
    if (t.first_read_cycle < 0) begin
      t.first_read_cycle = cycle;
      t.first_read_tag = tag;
    end
    t.next_read++;
    if (t.next_read == t.chunks.size()) t.last_read_cycle = cycle;
  endfunction

  function automatic void accept_request(transfer t, int chunk);
    int tag;
    int first_line;
    int last_line;
    logic [63:0] last_byte;
    inject_t inject;

    tag = rreq_tag;
    first_line = rreq_addr[8:6];
    last_byte = rreq_addr + rreq_len - 1;
    last_line = last_byte[8:6];
    inject = t != null && chunk >= 0 && t.inject_chunk == chunk ? t.inject : INJECT_NONE;

    reads++;
    outstanding_reads++;
    last_request = cycle;
    last_request_lines = last_line - first_line + 1;
    tag_busy[tag] = 1;
    tag_xfer[tag] = t;
    tag_addr[tag] = rreq_addr;
    tag_len[tag] = rreq_len;
    tag_order[tag] = issued++;
    tag_duplicate[tag] = inject == INJECT_DUPLICATE;
    tag_left[tag] = 0;
    tag_pending[tag] = 0;
    tag_bound[tag] = cycle + rtt_cycles;

    if (inject == INJECT_STATUS || inject == INJECT_PARITY || inject == INJECT_WITHHOLD) t.fail_chunk = chunk;
    if (inject == INJECT_WITHHOLD) begin
      quarantined[tag] = 1;
      t.fail_cycle = cycle + read_timeout_cycles;
    end

    if (inject == INJECT_OUTSIDE && (first_line > 0 || last_line < 7)) begin
      cpl_line_t stray;
      stray.tag = tag[4:0];
      stray.line = first_line > 0 ? 3'd0 : 3'd7;
      stray.deadline = cycle;
      stray.bound = cycle;
      stray.key = 0;
      stray.kind = KIND_STRAY;
      urgent.push_back(stray);
    end

    for (int line = first_line; line <= last_line; line++) begin
      cpl_line_t entry;
      entry.tag = tag[4:0];
      entry.line = line[2:0];
      entry.bound = cycle + rtt_cycles;
      entry.deadline = entry.bound - (spread > 0 ? random.range(0, spread) : 0);
      entry.key = random.next();
      entry.kind = KIND_DATA;
      if (inject == INJECT_STATUS && line != first_line) continue;
      if (inject == INJECT_STATUS) entry.kind = KIND_STATUS;
      if (inject == INJECT_PARITY && line == last_line) entry.kind = KIND_PARITY;
      tag_left[tag]++;
      if (inject == INJECT_WITHHOLD) withheld.push_back(entry);
      else insert_pending(entry);
    end
  endfunction

  function automatic void drop_in_flight();
    pending.delete();
    urgent.delete();
    withheld.delete();
    plan_stale = 1;
    for (int i = 0; i < 32; i++) begin
      tag_busy[i] = 0;
      tag_pending[i] = 0;
    end
    outstanding_reads = 0;
  endfunction

  function automatic bit anything_in_flight();
    bit busy;
    busy = pending.size() > 0 || urgent.size() > 0 || withheld.size() > 0 || second_beat;
    for (int i = 0; i < 32; i++) busy |= tag_busy[i];
    return busy;
  endfunction

  always @(posedge clk) begin
    bit up;
    bit credit_next;
    transfer t;
    int chunk;

    // The ports are watched only once the reset has acted, because the
    // gate-level runs start from random states
    if (ports_on) begin
      if (random == null) random = new(seed ^ 32'h0000_A11C);
      up = rreq_up;

      // Engine side, seen at this edge
      if (rreq_valid && !rreq_up) fail("read request while rreq_up is low");
      if (cpl_credit && !cpl_up) fail("completion credit while cpl_up is low");
      if (cpl_credit && cpl_up) begin
        cpl_cred++;
        if (cpl_cred > mse_pkg::CPL_CREDITS) fail($sformatf("completion credits exceed %0d", mse_pkg::CPL_CREDITS));
        check_cpl_credit();
      end
      if (rreq_credit && up) req_held++;

      // Link fall drops credits and holds cpl_idle low while old completions drain
      if (!up && up_q) begin
        req_held = 0;
        req_to_grant = 0;
        req_owed = 0;
        credit_due.delete();
        cpl_cred = 0;
        second_beat = 0;
        cpl_credit_due.delete();
        cpl_credit_first = 0;
        for (int i = 0; i < 32; i++) quarantined[i] = 0;
        if (anything_in_flight()) begin
          flushing = 1;
          flush_cycle = cycle + cpl_idle_hold;
        end else begin
          idle_cycle = cycle - 1;
        end
      end

      // At the link rise the engine must have seen cpl_idle high for two cycles
      if (up && !up_q) begin
        if (flushing) fail("link rose while cpl_idle was low");
        else if (cycle < idle_cycle + 3)
          fail($sformatf("link rose %0d cycles after cpl_idle went high", cycle - idle_cycle));
        req_to_grant = req_credits - (first_cycle_access ? 1 : 0);
        cpl_credit_due.delete();
        cpl_credit_first = mse_pkg::CPL_CREDITS;
      end
      up_q = up;

      if (flushing && cycle >= flush_cycle) begin
        drop_in_flight();
        flushing = 0;
        idle_cycle = cycle;
      end

      // Read requests
      if (rreq_valid && up) begin
        if (req_held <= 0) fail("read request without a credit");
        else req_held--;
        req_owed++;
        if (!req_credit_batch) begin
          credit_due.push_back(cycle + req_credit_delay);
          req_owed--;
        end
        check_request(t, chunk);
        accept_request(t, chunk);
      end

      // Request credits, returned in batches when asked to so that a credit
      // that the engine lost shows up as a stall
      if (req_owed > 0 && (!req_credit_batch || (req_held == 0 && credit_due.size() == 0 && req_to_grant == 0))) begin
        for (int i = 0; i < req_owed; i++) credit_due.push_back(cycle + req_credit_delay);
        req_owed = 0;
      end
      credit_next = 0;
      if (up && req_to_grant > 0) begin
        credit_next = 1;
        req_to_grant--;
      end else if (up && credit_at.size() > 0 && credit_at[0] <= cycle) begin
        credit_next = 1;
        void'(credit_at.pop_front());
      end else if (up && credit_due.size() > 0 && credit_due[0] <= cycle && req_credit_budget != 0) begin
        credit_next = 1;
        void'(credit_due.pop_front());
        if (req_credit_budget > 0) req_credit_budget--;
      end
      credit_q <= credit_next;

      // Late completion of a timed-out read
      if (up && release_withheld > 0 && withheld.size() > 0 && cycle >= release_cycle) begin
        cpl_line_t late;
        late = withheld[0];
        urgent.push_back(late);
        for (int i = withheld.size() - 1; i >= 0; i--) begin
          if (withheld[i].tag == late.tag) withheld.delete(i);
        end
        tag_left[late.tag] = 1;
        release_withheld--;
      end

      // Stray completions asked for by the test
      while (inject_tag.size() > 0) begin
        cpl_line_t stray;
        stray.tag = inject_tag.pop_front();
        stray.line = inject_line.pop_front();
        stray.deadline = cycle;
        stray.bound = cycle;
        stray.key = 0;
        stray.kind = KIND_STRAY;
        urgent.push_back(stray);
      end

      // Completion beats
      if (!up || flushing) begin
        cpl_valid <= 1'b0;
      end else if (second_beat) begin
        drive_beat(1);
        second_beat = 0;
        cpl_credit_due.push_back(cycle + CPL_CREDIT_CYCLES);
        finish_line();
      end else if (urgent.size() > 0 && cpl_cred > 0) begin
        start_line(urgent.pop_front());
      end else if (pending.size() > 0) begin
        int pick;
        if (plan_stale) begin
          plan_index = plan(plan_cycle);
          plan_stale = 0;
        end
        pick = -1;
        if (cycle >= latest_start(-1)) pick = most_urgent();
        else if (cycle >= plan_cycle - 1 && cycle + 2 <= latest_start(pending[plan_index].tag)) pick = plan_index;
        if (pick >= 0 && cpl_cred > 0) begin
          cpl_line_t entry;
          entry = pending[pick];
          pending.delete(pick);
          tag_pending[entry.tag]--;
          plan_stale = 1;
          start_line(entry);
        end else begin
          if (pick >= 0) credit_stalls++;
          cpl_valid <= 1'b0;
        end
      end else begin
        cpl_valid <= 1'b0;
      end

      cpl_idle <= !anything_in_flight() && !flushing;
      cpl_credit_level = cpl_cred;
    end
  end

endmodule
