-- Write link between the sender's retry window and the far side

-- Sizes are cut down from the design (4096 sequence numbers, 256 window
-- lines, 8 queued retransmits) to the smallest at which the sequence wraps
-- and the queue overflows.
const
  SEQ_SPACE : 4;
  WINDOW    : 2;
  LINES     : 6;
  LINK_CAP  : 2;

  -- A message may stay on the link only until its sequence number is
  -- reused. Set to false to see the wrap hazard this rule prevents.
  LIFETIME_RULE : true;

type
  line_t  : 0..LINES-1;
  count_t : 0..LINES;
  seq_t   : 0..SEQ_SPACE-1;
  slot_t  : 0..WINDOW-1;
  cap_t   : 0..LINK_CAP;
  kind_t  : enum { ACK, NAK };

var
  -- Sender
  next_line  : count_t;
  base_line  : count_t;
  retired    : array [slot_t] of boolean;
  stored     : array [slot_t] of line_t;
  queued     : boolean;
  queued_seq : seq_t;

  -- Far side
  delivered  : array [line_t] of boolean;

  -- Link, counted per line because a line fixes its sequence number
  lines_out  : array [line_t] of cap_t;
  acks_back  : array [kind_t] of array [line_t] of cap_t;

function seq_of(l : count_t) : seq_t;
begin
  return l % SEQ_SPACE;
end;

function offset_of(s : seq_t) : seq_t;
begin
  return (s + SEQ_SPACE - seq_of(base_line)) % SEQ_SPACE;
end;

function outstanding(s : seq_t) : boolean;
begin
  return offset_of(s) < next_line - base_line;
end;

function line_of(s : seq_t) : count_t;
begin
  return base_line + offset_of(s);
end;

function lines_in_flight() : count_t;
var n : count_t;
begin
  n := 0;
  for l : line_t do
    n := n + lines_out[l];
  end;
  return n;
end;

function acks_in_flight() : count_t;
var n : count_t;
begin
  n := 0;
  for k : kind_t do
    for l : line_t do
      n := n + acks_back[k][l];
    end;
  end;
  return n;
end;

function seq_in_flight(n : count_t) : boolean;
begin
  return exists l : line_t do
    l < n & seq_of(l) = seq_of(n) &
    (lines_out[l] > 0 | acks_back[ACK][l] > 0 | acks_back[NAK][l] > 0)
  end;
end;

procedure queue_retransmit(s : seq_t);
begin
  -- One entry stands for the full queue, so a second request is dropped
  -- and the timeout recovers it.
  if !queued then
    queued := true;
    queued_seq := s;
  end;
end;

-- Sender: new line, only while no retransmit waits
rule "send new line"
  next_line < LINES &
  next_line - base_line < WINDOW &
  !queued &
  lines_in_flight() < LINK_CAP &
  (!LIFETIME_RULE | !seq_in_flight(next_line))
==>
begin
  stored[next_line % WINDOW] := next_line;
  retired[next_line % WINDOW] := false;
  lines_out[next_line] := lines_out[next_line] + 1;
  next_line := next_line + 1;
end;

-- Sender: retransmit from the window slot
rule "send retransmit"
  queued &
  lines_in_flight() < LINK_CAP
==>
var
  l : count_t;
begin
  assert outstanding(queued_seq) "queued retransmit of a line outside the window";
  l := line_of(queued_seq);
  assert !retired[l % WINDOW] "queued retransmit of a retired line";
  assert stored[l % WINDOW] = l "window slot holds another line";
  lines_out[l] := lines_out[l] + 1;
  queued := false;
  undefine queued_seq;
end;

-- Sender: ack timeout on the base line
rule "ack timeout"
  base_line < next_line &
  !retired[base_line % WINDOW] &
  !(queued & queued_seq = seq_of(base_line))
==>
begin
  queue_retransmit(seq_of(base_line));
end;

-- Sender: base advance over a retired line
rule "base advance"
  base_line < next_line &
  retired[base_line % WINDOW]
==>
begin
  undefine stored[base_line % WINDOW];
  base_line := base_line + 1;
end;

-- Sender: acknowledgment decode
ruleset k : kind_t; m : line_t do
  rule "sender takes acknowledgment"
    acks_back[k][m] > 0
  ==>
  var
    s : seq_t;
    l : count_t;
  begin
    acks_back[k][m] := acks_back[k][m] - 1;
    s := seq_of(m);
    if outstanding(s) then
      l := line_of(s);
      if !retired[l % WINDOW] then
        -- A live line may only be acknowledged for itself
        assert l = m "acknowledgment taken for a newer line with the same sequence number";
        if k = ACK then
          retired[l % WINDOW] := true;
          if queued & queued_seq = s then
            queued := false;
            undefine queued_seq;
          end;
        else
          if !(queued & queued_seq = s) then
            queue_retransmit(s);
          end;
        end;
      end;
    end;
  end;
end;

-- Far side and link
ruleset m : line_t do
  rule "far side writes line and acks"
    lines_out[m] > 0 & acks_in_flight() < LINK_CAP
  ==>
  begin
    lines_out[m] := lines_out[m] - 1;
    delivered[m] := true;
    acks_back[ACK][m] := acks_back[ACK][m] + 1;
  end;

  rule "far side rejects line and naks"
    lines_out[m] > 0 & acks_in_flight() < LINK_CAP
  ==>
  begin
    lines_out[m] := lines_out[m] - 1;
    acks_back[NAK][m] := acks_back[NAK][m] + 1;
  end;

  rule "line lost"
    lines_out[m] > 0
  ==>
  begin
    lines_out[m] := lines_out[m] - 1;
  end;
end;

ruleset k : kind_t; m : line_t do
  rule "acknowledgment lost"
    acks_back[k][m] > 0
  ==>
  begin
    acks_back[k][m] := acks_back[k][m] - 1;
  end;

  rule "acknowledgment duplicated"
    acks_back[k][m] > 0 & acks_in_flight() < LINK_CAP
  ==>
  begin
    acks_back[k][m] := acks_back[k][m] + 1;
  end;
end;

rule "run complete"
  base_line = LINES
==>
begin
end;

startstate
begin
  next_line := 0;
  base_line := 0;
  for s : slot_t do
    retired[s] := true;
    undefine stored[s];
  end;
  queued := false;
  undefine queued_seq;
  for l : line_t do
    delivered[l] := false;
    lines_out[l] := 0;
    for k : kind_t do
      acks_back[k][l] := 0;
    end;
  end;
end;

invariant "window holds at most its size"
  next_line - base_line <= WINDOW;

invariant "slot owned by its outstanding line"
  forall l : line_t do
    (l >= base_line & l < next_line) -> stored[l % WINDOW] = l
  end;

invariant "retired lines were delivered"
  forall l : line_t do
    (l < base_line | (l < next_line & retired[l % WINDOW])) -> delivered[l]
  end;

invariant "queued retransmit is live"
  queued -> (outstanding(queued_seq) & !retired[line_of(queued_seq) % WINDOW]);

liveness "every line retired"
  base_line = LINES;
