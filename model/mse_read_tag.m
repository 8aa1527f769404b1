-- Life of a read tag in the completion receiver and window, one rule per clock

-- Cut down from the design: 2 tags for 32, reads of 2 lines for up to 8, and
-- 4 reads in a run. Every read touches both lines, so a line of one read of
-- a tag always falls in the range of the next. Register names follow the
-- RTL. The far side sends any line of any read it knows of, with status 0,
-- a failing status (1, 2 or bad parity) or 3, in any order and after any
-- delay, one line every two cycles at most. It may also send STRAYS stray
-- lines (a duplicate, or a line after the status-3 line), but only until the
-- tag is issued again: a later one can't be told from a line of the next
-- read.
--
-- Left out: the timer's count (an expiry may come at any write slot in
-- which the head waits), the settle count before a timeout, the realigner's
-- room (a free choice at each line that is ready), streams, discards and end
-- markers, credits, broken beat pairs, and lines outside a read. The
-- chunker takes at least three cycles to issue a freed tag again, but here
-- it may issue one in the next cycle, so that no check rests on that delay.
const
  TAGS   : 2;
  LINES  : 2;
  READS  : 4;
  STRAYS : 1;

  -- Line status
  GOOD : 0;
  BAD  : 1;
  ENDS : 2;

  -- The receiver drops a line of a tag whose status-3 line waits for its
  -- write slot. Set to false to see a line of an ended read taken.
  PENDING_END_RULE : true;

  -- The receiver drops a line of a tag that a written status-3 line has
  -- ended. Set to false to see a late line taken into the ended read.
  ENDED_DROP_RULE : true;

  -- Far side choices: none, then tag, line and status
  FAR_CHOICES : 1 + TAGS * LINES * 3;

type
  tag_t      : 0..TAGS-1;
  line_t     : 0..LINES-1;
  read_t     : 0..READS-1;
  reads_t    : 0..READS;
  flight_t   : 0..TAGS;
  stray_t    : 0..STRAYS;
  status_t   : 0..2;
  position_t : 0..READS*LINES;
  far_t      : 0..FAR_CHOICES-1;

var
  write_phase    : boolean;

  -- Far side, about the current read of each tag
  far_sent       : array [tag_t] of array [line_t] of boolean;
  far_ended      : array [tag_t] of boolean;
  strays         : stray_t;

  -- Completion receiver
  first_valid    : boolean;
  first_tag      : tag_t;
  first_index    : line_t;
  first_status   : status_t;
  first_usable   : boolean;
  line_pending   : boolean;
  line_write     : boolean;
  line_tag       : tag_t;
  line_index     : line_t;
  line_end       : boolean;
  line_fail      : boolean;
  line_fail_tag  : tag_t;

  -- Tag table and filled bits
  tag_busy       : array [tag_t] of boolean;
  tag_fail       : array [tag_t] of boolean;
  tag_quarantine : array [tag_t] of boolean;
  tag_ended      : array [tag_t] of boolean;
  slot_filled    : array [tag_t] of array [line_t] of boolean;
  issued         : reads_t;

  -- Drain order. The reads in flight are kept oldest first, and popped
  -- counts those that have left the FIFO for the head or entry registers.
  order          : array [0..TAGS-1] of tag_t;
  in_flight      : flight_t;
  popped         : flight_t;
  cur_valid      : boolean;
  cur_line       : line_t;
  probe_current  : boolean;
  probe_filled   : boolean;
  probe_ready    : boolean;
  probe_fail     : boolean;

  -- Checker only
  first_stray    : boolean;
  first_old      : boolean;
  line_old       : boolean;
  line_good      : boolean;
  slot_good      : array [tag_t] of array [line_t] of boolean;
  tag_read       : array [tag_t] of read_t;
  ended_last     : array [tag_t] of boolean;
  drained        : position_t;

function status_of(f : far_t) : status_t;
begin
  return (f - 1) % 3;
end;

function index_of(f : far_t) : line_t;
begin
  return ((f - 1) / 3) % LINES;
end;

function tag_of(f : far_t) : tag_t;
begin
  return (f - 1) / (3 * LINES);
end;

function tag_open(t : tag_t) : boolean;
begin
  return tag_busy[t] & !tag_quarantine[t] & !(ENDED_DROP_RULE & tag_ended[t]);
end;

function tag_free(t : tag_t) : boolean;
begin
  return !tag_busy[t] & !tag_quarantine[t];
end;

function any_free() : boolean;
begin
  return exists t : tag_t do tag_free(t) end;
end;

function lowest_free() : tag_t;
begin
  for t : tag_t do
    if tag_free(t) then
      return t;
    end;
  end;
  error "no free tag";
end;

function within_rules(t : tag_t; l : line_t) : boolean;
begin
  return !far_sent[t][l] & !far_ended[t];
end;

-- The far side knows a tag once it has been issued
function far_may_send(f : far_t) : boolean;
begin
  if f = 0 then
    return true;
  end;
  if first_valid | isundefined(tag_read[tag_of(f)]) then
    return false;
  end;
  return within_rules(tag_of(f), index_of(f)) | strays < STRAYS;
end;

function decide() : boolean;
begin
  return write_phase & cur_valid & probe_current;
end;

ruleset f : far_t; go : boolean; issue : boolean do
  rule "clock"
    far_may_send(f) &
    (go -> decide()) &
    (issue -> (issued < READS & any_free()))
  ==>
  var
    -- Receiver
    beat0        : boolean;
    far_tag      : tag_t;
    far_index    : line_t;
    far_status   : status_t;
    in_rules     : boolean;
    usable       : boolean;
    accept       : boolean;
    next_pending : boolean;

    -- Drain
    cur_tag      : tag_t;
    step         : boolean;
    timeout      : boolean;
    finish       : boolean;
    head_valid   : boolean;
    cur_load     : boolean;
    pop          : boolean;
    sample       : boolean;
    sample_filled : boolean;
    sample_ready : boolean;
    sample_fail  : boolean;

    -- Issue
    new_tag      : tag_t;
  begin
    -- Beat 0 and its slot lookup
    beat0 := f > 0;
    far_tag := 0;
    far_index := 0;
    far_status := GOOD;
    in_rules := false;
    usable := false;
    if beat0 then
      far_tag := tag_of(f);
      far_index := index_of(f);
      far_status := status_of(f);
      in_rules := within_rules(far_tag, far_index);
      usable := tag_open(far_tag) &
                !slot_filled[far_tag][far_index] &
                !(line_pending & line_tag = far_tag & line_index = far_index) &
                !(PENDING_END_RULE & line_pending & line_end & line_tag = far_tag);
      assert !in_rules | usable | tag_quarantine[far_tag]
        "line within the rules dropped";
    end;

    -- Beat 1 always follows its beat 0
    accept := first_valid & first_usable;
    if accept then
      assert !first_stray "stray line taken";
      assert !(line_pending & !line_write) "line register overrun";
    end;

    -- Drain decision
    cur_tag := 0;
    if cur_valid then
      cur_tag := order[0];
    end;
    step := decide() & probe_ready & go;
    timeout := decide() & !probe_ready & go;
    finish := step & cur_line = LINES - 1;
    head_valid := popped > (cur_valid ? 1 : 0);
    cur_load := head_valid & (!cur_valid | finish);
    pop := in_flight > popped & (!head_valid | cur_load);

    -- A status-3 line written by the cycle before last has ended its read
    -- in time, as a data line in its place would have completed it
    if timeout then
      assert !ended_last[cur_tag] "ended read timed out";
    end;

    if step then
      assert tag_read[cur_tag] * LINES + cur_line = drained "line drained out of issue order";
      if !probe_fail then
        assert probe_filled "missing line drained as data";
        assert slot_good[cur_tag][cur_line] "failed line drained as data";
      end;
    end;

    -- Line probe of the entry registers as they are before the edge
    sample := cur_valid & !(cur_load | step);
    sample_filled := false;
    sample_ready := false;
    sample_fail := false;
    if sample then
      sample_filled := slot_filled[cur_tag][cur_line];
      sample_ready := sample_filled | tag_quarantine[cur_tag] | tag_ended[cur_tag];
      sample_fail := tag_fail[cur_tag];
    end;

    new_tag := 0;
    if issue then
      new_tag := lowest_free();
    end;

    ------------------------------------------------------------------
    -- Clock edge

    -- Ended marks as the probe saw them
    for t : tag_t do
      ended_last[t] := tag_ended[t];
    end;

    -- Window write, in step with the ended mark. An issue in the same
    -- cycle wins, so a line written then is lost with the old read.
    if line_write then
      assert !line_old "line of an earlier read written into a reissued tag";
      if !(issue & new_tag = line_tag) then
        slot_filled[line_tag][line_index] := true;
        slot_good[line_tag][line_index] := line_good;
        if line_end then
          tag_ended[line_tag] := true;
        end;
      end;
    end;
    if line_fail then
      if !(issue & new_tag = line_fail_tag) then
        tag_fail[line_fail_tag] := true;
      end;
    end;

    -- Release and timeout
    if finish then
      tag_busy[cur_tag] := false;
      drained := drained + 1;
    elsif step then
      drained := drained + 1;
    end;
    if timeout then
      tag_fail[cur_tag] := true;
      tag_quarantine[cur_tag] := true;
    end;

    -- Entry registers and drain order
    if step then
      cur_line := cur_line + (finish ? 0 : 1);
    end;
    if finish then
      for i : 0..TAGS-2 do
        if i + 1 < in_flight then
          order[i] := order[i + 1];
        else
          undefine order[i];
        end;
      end;
      undefine order[TAGS - 1];
      in_flight := in_flight - 1;
      popped := popped - 1;
      cur_valid := false;
      undefine cur_line;
    end;
    if cur_load then
      cur_valid := true;
      cur_line := 0;
    end;
    if pop then
      popped := popped + 1;
    end;
    probe_current := sample;
    probe_filled := sample_filled;
    probe_ready := sample_ready;
    probe_fail := sample_fail;
    if !sample then
      probe_current := false;
      undefine probe_filled;
      undefine probe_ready;
      undefine probe_fail;
    end;

    -- Line register and write slot
    next_pending := accept | (line_pending & !line_write);
    line_write := !write_phase & next_pending;
    line_pending := next_pending;
    if accept then
      line_tag := first_tag;
      line_index := first_index;
      line_end := first_status = ENDS;
      line_good := first_status = GOOD;
      line_old := first_old;
    elsif !next_pending then
      undefine line_tag;
      undefine line_index;
      undefine line_end;
      undefine line_good;
      line_old := false;
    end;
    line_fail := accept & first_status != GOOD;
    undefine line_fail_tag;
    if accept then
      line_fail_tag := first_tag;
    end;

    -- First beat register
    first_valid := beat0;
    first_old := false;
    if beat0 then
      first_tag := far_tag;
      first_index := far_index;
      first_status := far_status;
      first_usable := usable;
      first_stray := !in_rules;
    else
      undefine first_tag;
      undefine first_index;
      undefine first_status;
      undefine first_usable;
      first_stray := false;
    end;

    -- Far side
    if beat0 then
      if in_rules then
        far_sent[far_tag][far_index] := true;
        if far_status = ENDS then
          far_ended[far_tag] := true;
        end;
      else
        strays := strays + 1;
      end;
    end;

    -- Issue of the lowest free tag. A line of the old read still in the
    -- receiver is marked, to be caught if it reaches the window.
    if issue then
      tag_busy[new_tag] := true;
      tag_fail[new_tag] := false;
      tag_ended[new_tag] := false;
      for l : line_t do
        slot_filled[new_tag][l] := false;
        undefine slot_good[new_tag][l];
        far_sent[new_tag][l] := false;
      end;
      far_ended[new_tag] := false;
      tag_read[new_tag] := issued;
      issued := issued + 1;
      order[in_flight] := new_tag;
      in_flight := in_flight + 1;
      if first_valid & first_tag = new_tag then
        first_old := true;
      end;
      if line_pending & line_tag = new_tag then
        line_old := true;
      end;
    end;

    write_phase := !write_phase;
  end;
end;

startstate
begin
  write_phase := false;
  for t : tag_t do
    for l : line_t do
      far_sent[t][l] := false;
      slot_filled[t][l] := false;
      undefine slot_good[t][l];
    end;
    far_ended[t] := false;
    tag_busy[t] := false;
    tag_fail[t] := false;
    tag_quarantine[t] := false;
    tag_ended[t] := false;
    ended_last[t] := false;
    undefine tag_read[t];
    undefine order[t];
  end;
  strays := 0;
  first_valid := false;
  undefine first_tag;
  undefine first_index;
  undefine first_status;
  undefine first_usable;
  first_stray := false;
  first_old := false;
  line_pending := false;
  line_write := false;
  undefine line_tag;
  undefine line_index;
  undefine line_end;
  undefine line_good;
  line_old := false;
  line_fail := false;
  undefine line_fail_tag;
  issued := 0;
  in_flight := 0;
  popped := 0;
  cur_valid := false;
  undefine cur_line;
  probe_current := false;
  undefine probe_filled;
  undefine probe_ready;
  undefine probe_fail;
  drained := 0;
end;

invariant "busy tags are the reads in flight"
  forall t : tag_t do
    tag_busy[t] = exists i : 0..TAGS-1 do i < in_flight & order[i] = t end
  end;

invariant "drain stages within the reads in flight"
  popped <= in_flight & (cur_valid -> popped > 0);

invariant "a freed tag has drained its read"
  forall t : tag_t do
    (!tag_busy[t] & !tag_quarantine[t] & !isundefined(tag_read[t])) ->
      (tag_read[t] + 1) * LINES <= drained
  end;

liveness "reads drain or every tag is quarantined"
  in_flight = 0 & (issued = READS | forall t : tag_t do tag_quarantine[t] end);
