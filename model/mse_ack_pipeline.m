-- Ack tracker and sender retransmit pipeline, one rule firing per clock

-- Cut down from the design: 3 window slots for 256, a sequence space of four
-- windows, base advance of up to 2 lines a cycle for 4, 2 queue entries for
-- 8, 2 streams and line addresses modulo two windows. Register names follow
-- the RTL. The ack timer is replaced by a free choice of when it expires,
-- write credits by a free choice in each read slot, and the far side by any
-- ACK or NAK of a line in the window or of the line just below it.
const
  WINDOW     : 3;
  SEQ_SPACE  : 4 * WINDOW;
  ADVANCE    : 2;
  QUEUE      : 2;
  STREAMS    : 2;
  ADDR_SPACE : 2 * WINDOW;

  -- Acknowledgment choices: none, a stale ACK of base-1, then ACK or NAK of
  -- base .. base+WINDOW-1
  ACK_CHOICES : 2 * WINDOW + 2;

  -- Realigner choices: none, then per stream next line or token. A load is
  -- taken with the first line or token of a run. Every line moves one line
  -- address on. A second partial write of the same line (no move) only
  -- narrows the addresses a stream spans in the window, so it is left out to
  -- keep the state count down.
  SD_CHOICES  : 2 * STREAMS + 1;

type
  seq_t    : 0..SEQ_SPACE-1;
  slot_t   : 0..WINDOW-1;
  count_t  : 0..WINDOW;
  qidx_t   : 0..QUEUE-1;
  qcount_t : 0..QUEUE;
  stream_t : 0..STREAMS-1;
  addr_t   : 0..ADDR_SPACE-1;
  phase_t  : 0..1;
  ack_t    : 0..ACK_CHOICES-1;
  sd_t     : 0..SD_CHOICES-1;
  run_t    : enum { IDLE, ACTIVE, ENDING };

  -- A window slot: the metadata word keeps stream and line_low, the sequence
  -- number and full address are kept only to check against
  line_t : record
    seq    : seq_t;
    stream : stream_t;
    addr   : addr_t;
  end;

var
  -- Ack tracker
  base_q        : seq_t;
  next_q        : seq_t;
  count_q       : count_t;
  retired_q     : array [slot_t] of boolean;
  entry_q       : array [qidx_t] of seq_t;
  live_q        : array [qidx_t] of boolean;
  rd_q          : qidx_t;
  wr_q          : qidx_t;
  used_q        : qcount_t;
  pending_q     : array [stream_t] of boolean;
  done_seq_q    : array [stream_t] of seq_t;
  done_valid_q  : boolean;
  done_stream_q : stream_t;

  -- Sender
  phase_q       : phase_t;
  grant_line_q  : boolean;
  grant_token_q : boolean;
  retry_read_q  : boolean;
  retry_seq_q   : seq_t;
  newest_q      : array [stream_t] of addr_t;

  -- Retry window and its read register
  ram           : array [slot_t] of line_t;
  ram_out       : line_t;

  -- Realigner output register and stream table
  sd_valid      : boolean;
  sd_token      : boolean;
  sd_stream     : stream_t;
  sd_addr       : addr_t;
  run           : array [stream_t] of run_t;

function slot_of(s : seq_t) : slot_t;
begin
  return s % WINDOW;
end;

function seq_add(a : seq_t; b : 0..2*SEQ_SPACE) : seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

-- Address rebuild from the stream's newest line and line_low
function rebuild(newest : addr_t; low : slot_t) : addr_t;
var
  high : 0..ADDR_SPACE;
begin
  high := newest / WINDOW;
  if low > newest % WINDOW then
    high := (high + ADDR_SPACE / WINDOW - 1) % (ADDR_SPACE / WINDOW);
  end;
  return high * WINDOW + low;
end;

function head_live() : boolean;
begin
  return used_q > 0 & live_q[rd_q];
end;

function base_queued() : boolean;
begin
  return exists i : qidx_t do live_q[i] & slot_of(entry_q[i]) = slot_of(base_q) end;
end;

-- The timer can act only when the base line could be queued
function expiry_matters() : boolean;
begin
  return count_q > 0 & !retired_q[slot_of(base_q)] & !base_queued() & used_q < QUEUE;
end;

-- Credits are looked at only by a read-slot decision with work to do
function credit_matters() : boolean;
begin
  return phase_q = 0 & (head_live() | (sd_valid & !sd_token));
end;

-- Rotate sequence numbers by whole windows so that the base lies in the
-- first window, and each stream's addresses so that its newest line lies
-- in the first window. Slots and line_low are unchanged by either.
procedure normalize();
var
  shift : seq_t;
  move  : addr_t;
begin
  shift := base_q - base_q % WINDOW;
  if shift > 0 then
    base_q := seq_diff(base_q, shift);
    next_q := seq_diff(next_q, shift);
    for i : qidx_t do
      if !isundefined(entry_q[i]) then
        entry_q[i] := seq_diff(entry_q[i], shift);
      end;
    end;
    if !isundefined(retry_seq_q) then
      retry_seq_q := seq_diff(retry_seq_q, shift);
    end;
    for i : slot_t do
      if !isundefined(ram[i].seq) then
        ram[i].seq := seq_diff(ram[i].seq, shift);
      end;
    end;
    if !isundefined(ram_out.seq) then
      ram_out.seq := seq_diff(ram_out.seq, shift);
    end;
    for s : stream_t do
      if !isundefined(done_seq_q[s]) then
        done_seq_q[s] := seq_diff(done_seq_q[s], shift);
      end;
    end;
  end;

  for s : stream_t do
    if !isundefined(newest_q[s]) then
      move := newest_q[s] - newest_q[s] % WINDOW;
      if move > 0 then
        newest_q[s] := (newest_q[s] + ADDR_SPACE - move) % ADDR_SPACE;
        for i : slot_t do
          if !isundefined(ram[i].seq) then
            if ram[i].stream = s then
              ram[i].addr := (ram[i].addr + ADDR_SPACE - move) % ADDR_SPACE;
            end;
          end;
        end;
        if !isundefined(ram_out.seq) then
          if ram_out.stream = s then
            ram_out.addr := (ram_out.addr + ADDR_SPACE - move) % ADDR_SPACE;
          end;
        end;
        if sd_valid then
          if !sd_token & sd_stream = s then
            sd_addr := (sd_addr + ADDR_SPACE - move) % ADDR_SPACE;
          end;
        end;
      end;
    end;
  end;
end;

ruleset a : ack_t; expire : boolean; credit : boolean; g : sd_t do
  rule "clock"
    (expire -> expiry_matters()) &
    (credit -> credit_matters()) &
    (a > 1 -> (a - 2) / 2 < count_q) &
    (g > 0 -> (!sd_valid | (phase_q = 1 & (grant_line_q | grant_token_q))))
  ==>
  var
    -- Acknowledgment decode
    ack_nak      : boolean;
    ack_seq      : seq_t;
    usable       : boolean;
    retire       : boolean;
    nak_push     : boolean;
    slot_match   : array [qidx_t] of boolean;
    any_match    : boolean;
    full         : boolean;

    -- Base advance
    stop         : boolean;
    advance      : 0..ADVANCE;

    -- Timeout and queue
    timeout_push : boolean;
    push         : boolean;
    push_seq     : seq_t;
    head_seq     : seq_t;
    pop          : boolean;

    -- Sender
    take_retry   : boolean;
    take_line    : boolean;
    take_token   : boolean;
    accept_line  : boolean;
    accept_token : boolean;
    rebuilt      : addr_t;

    -- Done detection
    passed       : boolean;
    any_passed   : boolean;
    pick         : stream_t;

    -- Registers before the edge
    next_old     : seq_t;
    done_old     : boolean;
    done_old_stream : stream_t;

    -- Realigner choice
    g_stream     : stream_t;
    g_kind       : 0..1;
    g_last       : addr_t;
    take_new_sd  : boolean;
  begin
    -- Acknowledgment decode
    ack_nak := a > 1 & (a - 2) % 2 = 1;
    ack_seq := 0;
    if a = 1 then
      ack_seq := seq_add(base_q, SEQ_SPACE - 1);
    elsif a > 1 then
      ack_seq := seq_add(base_q, (a - 2) / 2);
    end;
    usable := a > 0 & seq_diff(ack_seq, base_q) < count_q & !retired_q[slot_of(ack_seq)];
    any_match := false;
    for i : qidx_t do
      slot_match[i] := live_q[i] & slot_of(entry_q[i]) = slot_of(ack_seq);
      any_match := any_match | slot_match[i];
    end;
    full := used_q = QUEUE;
    retire := usable & !ack_nak;
    nak_push := usable & ack_nak & !any_match & !full;

    -- Base advance over consecutive retired lines, capped by the count
    advance := 0;
    stop := false;
    for i : 0..ADVANCE-1 do
      if !stop & retired_q[slot_of(seq_add(base_q, i))] & i < count_q then
        advance := i + 1;
      else
        stop := true;
      end;
    end;

    -- Timeout on the base line, held back by a NAK push or a retire of it
    timeout_push := expire & !nak_push &
                    !(retire & slot_of(ack_seq) = slot_of(base_q));
    push := nak_push | timeout_push;
    push_seq := nak_push ? ack_seq : base_q;

    head_seq := 0;
    if head_live() then
      head_seq := entry_q[rd_q];
    end;

    -- Sender decision in the read slot
    take_retry := phase_q = 0 & head_live() & credit;
    take_line := phase_q = 0 & !take_retry & sd_valid & !sd_token & credit & count_q < WINDOW;
    take_token := phase_q = 0 & !take_retry & sd_valid & sd_token;

    -- Handshake in the write slot
    accept_line := phase_q = 1 & grant_line_q & sd_valid;
    accept_token := phase_q = 1 & grant_token_q & sd_valid;
    assert grant_line_q -> (sd_valid & !sd_token) "granted line changed";
    assert grant_token_q -> (sd_valid & sd_token) "granted token changed";

    pop := used_q > 0 & (!live_q[rd_q] | take_retry);

    -- Done detection, lowest stream first
    any_passed := false;
    pick := 0;
    for s : stream_t do
      passed := pending_q[s] & seq_diff(done_seq_q[s], base_q) >= count_q;
      if passed & !any_passed then
        pick := s;
        any_passed := true;
      end;
    end;
    if any_passed then
      assert run[pick] = ENDING "done without a token";
      for i : 0..WINDOW-1 do
        if i < count_q then
          assert ram[slot_of(seq_add(base_q, i))].stream != pick
            "done while a line of the stream is outstanding";
        end;
      end;
    end;

    -- Retransmit rebuild from the read register, checked as it loads the
    -- line register
    if retry_read_q then
      assert !isundefined(ram_out.seq) "retransmit read a free slot";
      assert ram_out.seq = retry_seq_q "retransmit data belongs to another sequence number";
      rebuilt := rebuild(newest_q[ram_out.stream], ram_out.addr % WINDOW);
      assert rebuilt = ram_out.addr "retransmit address rebuilt wrong";
    end;

    -- Realigner choice decode
    take_new_sd := false;
    g_stream := 0;
    g_kind := 0;
    g_last := 0;
    if g > 0 then
      g_stream := (g - 1) / 2;
      g_kind := (g - 1) % 2;
      -- A run goes on from the stream's newest line address, which loses
      -- nothing since addresses only matter modulo the window
      if accept_line & sd_stream = g_stream then
        g_last := sd_addr;
      elsif !isundefined(newest_q[g_stream]) then
        g_last := newest_q[g_stream];
      end;
      take_new_sd := run[g_stream] != ENDING;
    end;

    ------------------------------------------------------------------
    -- Clock edge

    next_old := next_q;
    done_old := done_valid_q;
    done_old_stream := 0;
    if done_old then
      done_old_stream := done_stream_q;
    end;

    -- Retired bits: set by an ACK, cleared when a new line takes the slot
    if retire then
      retired_q[slot_of(ack_seq)] := true;
    end;
    if accept_line then
      assert !(retire & slot_of(ack_seq) = slot_of(next_q)) "retire and reuse of one slot";
      retired_q[slot_of(next_q)] := false;
    end;

    -- Window slot written in the write slot
    if accept_line then
      assert count_q < WINDOW "slot written while its line is outstanding";
      ram[slot_of(next_q)].seq := next_q;
      ram[slot_of(next_q)].stream := sd_stream;
      ram[slot_of(next_q)].addr := sd_addr;
    end;

    -- Read register of the window macros
    if take_retry then
      assert !isundefined(ram[slot_of(head_seq)].seq) "retransmit read of a free slot";
      ram_out := ram[slot_of(head_seq)];
    else
      undefine ram_out;
    end;

    -- Base, count and sequence. A passed slot keeps its data in the RAM,
    -- but nothing may read it, so it is dropped here.
    for i : 0..ADVANCE-1 do
      if i < advance then
        undefine ram[slot_of(seq_add(base_q, i))];
      end;
    end;
    base_q := seq_add(base_q, advance);
    count_q := count_q + (accept_line ? 1 : 0) - advance;
    if accept_line then
      next_q := seq_add(next_q, 1);
    end;

    -- Retransmit queue: cancel, pop, push
    for i : qidx_t do
      if retire & slot_match[i] then
        live_q[i] := false;
        undefine entry_q[i];
      end;
    end;
    if pop then
      live_q[rd_q] := false;
      undefine entry_q[rd_q];
      rd_q := (rd_q + 1) % QUEUE;
    end;
    if push then
      entry_q[wr_q] := push_seq;
      live_q[wr_q] := true;
      wr_q := (wr_q + 1) % QUEUE;
    end;
    used_q := used_q + (push ? 1 : 0) - (pop ? 1 : 0);

    -- Done points
    done_valid_q := any_passed;
    undefine done_stream_q;
    if any_passed then
      done_stream_q := pick;
      pending_q[pick] := false;
      undefine done_seq_q[pick];
    end;
    if accept_token then
      assert !pending_q[sd_stream] "second token for a stream";
      pending_q[sd_stream] := true;
      done_seq_q[sd_stream] := seq_diff(next_old, 1);
    end;

    -- Newest line of each stream. The line register is checked above as it
    -- loads and feeds nothing back, so it is not kept.
    if accept_line then
      newest_q[sd_stream] := sd_addr;
    end;

    -- Grant registers
    grant_line_q := take_line;
    grant_token_q := take_token;
    retry_read_q := take_retry;
    undefine retry_seq_q;
    if take_retry then
      retry_seq_q := head_seq;
    end;
    phase_q := 1 - phase_q;

    -- Stream table sees the done pulse
    if done_old then
      run[done_old_stream] := IDLE;
    end;

    -- Realigner output register
    if accept_line | accept_token then
      sd_valid := false;
      undefine sd_token;
      undefine sd_stream;
      undefine sd_addr;
    end;
    if take_new_sd then
      sd_valid := true;
      sd_stream := g_stream;
      if g_kind = 0 then
        sd_token := false;
        sd_addr := (g_last + 1) % ADDR_SPACE;
        run[g_stream] := ACTIVE;
      else
        sd_token := true;
        run[g_stream] := ENDING;
      end;
    end;

    normalize();
  end;
end;

startstate
begin
  base_q := 0;
  next_q := 0;
  count_q := 0;
  for s : slot_t do
    retired_q[s] := true;
    undefine ram[s];
  end;
  for i : qidx_t do
    undefine entry_q[i];
    live_q[i] := false;
  end;
  rd_q := 0;
  wr_q := 0;
  used_q := 0;
  for s : stream_t do
    pending_q[s] := false;
    undefine done_seq_q[s];
    undefine newest_q[s];
    run[s] := IDLE;
  end;
  done_valid_q := false;
  undefine done_stream_q;
  phase_q := 0;
  grant_line_q := false;
  grant_token_q := false;
  retry_read_q := false;
  undefine retry_seq_q;
  undefine ram_out;
  sd_valid := false;
  undefine sd_token;
  undefine sd_stream;
  undefine sd_addr;
end;

invariant "count matches the sequence window"
  seq_diff(next_q, base_q) = count_q;

invariant "free slots read as retired"
  forall i : 0..WINDOW-1 do
    i >= count_q -> retired_q[slot_of(seq_add(base_q, i))]
  end;

invariant "slot owned by its outstanding line"
  forall i : 0..WINDOW-1 do
    i < count_q -> ram[slot_of(seq_add(base_q, i))].seq = seq_add(base_q, i)
  end;

invariant "live queue entry is outstanding and unretired"
  forall i : qidx_t do
    live_q[i] -> (seq_diff(entry_q[i], base_q) < count_q & !retired_q[slot_of(entry_q[i])])
  end;

invariant "queue count matches pointers"
  (rd_q + used_q) % QUEUE = wr_q;

invariant "pending done only for an ending stream"
  forall s : stream_t do
    pending_q[s] -> run[s] = ENDING
  end;

liveness "window and queue drain"
  count_q = 0 & used_q = 0;
