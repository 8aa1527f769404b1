-- Command and event crossings of mse_cdc, as released or with ECO 3

-- One file holds both logics, so that they meet the same environment and the
-- same checks. ECO3 selects the logic, and make writes the released copies.
--
-- Each rule is one edge of one clock, and every synchronizer is two flops.
-- Register names follow the RTL. rst_n and prst_n are the outputs of the pin
-- synchronizers: they assert between any two edges and release once they
-- have lasted their minimum length. Cut down from the design: 2 streams, 2
-- descriptors, one rst_n, one presetn and one power-down in a run, and no
-- MBIST start, protocol_error, mbist_done, status or timeouts. Of the command
-- fields only the stream number is kept, and only numbers of streams that
-- exist. The power controller is reduced to its link state, abort pulse and
-- clamps, and the partition to a stream table that answers a load within its
-- delay and ends a stream at any time, with done or error.
--
-- The checker follows each DESC_GO. Its outcome is fixed by the take (refused
-- while the link is down), the partition's answer, the stream's end, or the
-- first clk edge of rst_n or of a power-down that finds it loading or running.
-- A load cut there is owed its stream's error, unless another descriptor
-- still runs on that stream. The partition would have rejected the load, so
-- it is owed rejected and the running descriptor the error. A report stands
-- for every outcome of its bit decided before it, so two ends of one stream
-- may show once, but each report must be owed by an outcome of its own.
-- Outcomes decided while the handshakes' halves are in presetn, or not yet
-- reported when presetn comes, may be lost. The released logic is held to the
-- same outcomes, except that a load cut by rst_n before the partition answers
-- may report rejected or an error, and a command taken again after rst_n may
-- add rejected, as its interface allows.
const
  ECO3 : true;

  STREAMS : 2;
  DESCS   : 2;

  -- Minimum reset lengths. The pin synchronizer holds rst_n for at least two
  -- clk edges. The released pclk half must also see it at three pclk edges,
  -- which the 32-cycle rule gives it. ECO 3 resets the clk halves of the
  -- handshakes from presetn through a synchronizer, so presetn must also
  -- span three clk edges (RATIO already gives more).
  RST_CLK_EDGES   : 2;
  RST_PCLK_EDGES  : 3;
  PRST_PCLK_EDGES : 4;
  PRST_CLK_EDGES  : 3;

  -- The partition answers a load one or two edges after it samples
  -- desc_valid (two in the RTL). A power-down drops the link with an abort
  -- pulse, and the clamps close three edges later (E4 to E7).
  PART_DELAY  : 2;
  DRAIN_EDGES : 3;

  -- The link rises at least two clk edges after the power controller is off
  -- and out of reset (over 60 in the RTL). ECO 3 fails if it rises at the
  -- first, because a take while rst_seen is still high is lost from
  -- load_flight.
  UP_EDGES : 2;

  -- A stream that ends by itself was busy across at least one pclk edge,
  -- because its reads and writes take far longer than a pclk period.
  RUN_PCLK : 1;

  -- At least two clk edges fall between two pclk edges (10 or 12 in the
  -- design). With fewer, presetn can clear hold_stream while a take is due,
  -- and either logic loads the command for stream 0.
  RATIO : 2;

  -- Resets and power-downs in a run
  RST_COUNT   : 1;
  PRST_COUNT  : 1;
  POWER_DOWNS : 1;

  -- Checks. The released logic's two reset corners break the first two, so
  -- make runs it once with each of them alone.
  ENDED_CHECK  : true;
  CUT_CHECK    : true;
  OTHER_CHECKS : true;

  -- Event bits: done, error, rejected
  EVENTS   : 2 * STREAMS + 1;
  REJECTED : 2 * STREAMS;

  -- Clock edge choices: partition answer, then end
  ACCEPT : 1;
  REJECT : 2;
  ENDS   : 2 * STREAMS + 1;

type
  stream_t  : 0..STREAMS-1;
  event_t   : 0..EVENTS-1;
  desc_t    : 0..DESCS-1;
  count_t   : 0..DESCS;
  credit_t  : 0..2 * DESCS;
  answer_t  : 0..2;
  end_t     : 0..ENDS-1;
  go_t      : 0..STREAMS;
  wait_t    : 0..PART_DELAY;
  power_t   : enum { RUN, DRAIN, OFF };
  phase_t   : enum { CROSSING, LOADING, RUNNING, RESOLVED, CLOSED };
  outcome_t : enum { SETS_DONE, SETS_ERROR, SETS_REJECTED, SETS_ERROR_OR_REJECTED };
  cause_t   : enum { ENDED, REFUSED, PART_REJECT, RESET_LOADING, RESET_RUNNING, POWER_DOWN,
                     CUT_BEHIND_RUNNING };

  -- Checker record of one DESC_GO
  descriptor_t : record
    phase       : phase_t;
    stream      : stream_t;
    outcome     : outcome_t;
    cause       : cause_t;
    excused     : boolean;
    covered     : boolean;
    stream_seen : boolean;
  end;

var
  -- Resets after their synchronizers, and their lengths so far
  rst_n           : boolean;
  prst_n          : boolean;
  rst_clk         : 0..RST_CLK_EDGES;
  rst_pclk        : 0..RST_PCLK_EDGES;
  prst_pclk       : 0..PRST_PCLK_EDGES;
  prst_clk        : 0..PRST_CLK_EDGES;
  prst_after      : 0..1;
  clk_count       : 0..RATIO;
  rst_count       : 0..RST_COUNT;
  prst_count      : 0..PRST_COUNT;
  power_downs     : 0..POWER_DOWNS;

  -- Power controller
  power           : power_t;
  power_edges     : 0..DRAIN_EDGES + UP_EDGES;
  link_up         : boolean;
  abort           : boolean;

  -- Partition outputs before the clamps
  part_busy       : array [stream_t] of boolean;
  part_error      : array [stream_t] of boolean;
  part_reject     : boolean;
  part_load       : boolean;
  part_stream     : stream_t;
  part_wait       : wait_t;
  part_ran        : array [stream_t] of 0..RUN_PCLK;

  -- Command request (pclk)
  cmd_req         : boolean;
  hold_stream     : stream_t;
  cmd_ack_meta    : boolean;
  cmd_ack_sync    : boolean;

  -- Command take-over (clk)
  cmd_req_meta    : boolean;
  cmd_req_sync    : boolean;
  cmd_ack         : boolean;
  cmd_refused     : boolean;
  desc_valid      : boolean;
  desc_stream     : stream_t;

  -- Event sources (clk)
  busy_q          : array [stream_t] of boolean;
  load_pending    : array [stream_t] of boolean;
  abort_view      : array [stream_t] of boolean;
  hs_meta         : boolean;
  hs_rst_n        : boolean;
  rst_seen_meta   : boolean;
  rst_seen        : boolean;
  load_flight     : array [stream_t] of boolean;
  load_owed       : array [stream_t] of boolean;
  flight_killed   : boolean;

  -- Event handshakes (clk)
  event_pending   : array [event_t] of boolean;
  event_req       : array [event_t] of boolean;
  event_ack_meta  : array [event_t] of boolean;
  event_ack_sync  : array [event_t] of boolean;

  -- Event handshakes (pclk)
  event_req_meta  : array [event_t] of boolean;
  event_req_sync  : array [event_t] of boolean;
  event_ack       : array [event_t] of boolean;

  -- Released pclk view of rst_n
  clk_arst_meta   : boolean;
  clk_arst_sync_n : boolean;
  clk_reset_q     : boolean;
  abort_view_meta : array [stream_t] of boolean;
  abort_view_sync : array [stream_t] of boolean;
  loaded_d1       : array [stream_t] of boolean;
  loaded_d2       : array [stream_t] of boolean;
  loaded_d3       : array [stream_t] of boolean;
  ended_d1        : array [stream_t] of boolean;
  ended_d2        : array [stream_t] of boolean;
  ended_d3        : array [stream_t] of boolean;
  ended_d4        : array [stream_t] of boolean;

  -- Checker
  descs           : array [desc_t] of descriptor_t;
  issued          : count_t;
  credit          : array [event_t] of credit_t;

function done_bit(s : stream_t) : event_t;
begin
  return s;
end;

function error_bit(s : stream_t) : event_t;
begin
  return STREAMS + s;
end;

function cmd_pending() : boolean;
begin
  return cmd_req | cmd_ack_sync;
end;

-- Events set while the handshakes' halves are in reset may be lost. ECO 3's
-- clk halves leave reset at the second clk edge after presetn, so an outcome
-- decided at the first is set too early.
function presetn_window() : boolean;
begin
  return !prst_n | prst_after = 0;
end;

procedure add_credit(b : event_t);
begin
  if credit[b] < 2 * DESCS then
    credit[b] := credit[b] + 1;
  end;
end;

-- A record that no check can fail any more is cleared, to merge states
procedure close(d : desc_t);
begin
  if descs[d].phase = RESOLVED & (descs[d].excused | descs[d].covered) then
    undefine descs[d];
    descs[d].phase := CLOSED;
  end;
end;

-- The held fields matter only while a take can still come
procedure settle_hold();
begin
  if !cmd_req & !cmd_req_meta & !cmd_req_sync then
    undefine hold_stream;
  end;
end;

procedure resolve(d : desc_t; o : outcome_t; c : cause_t);
begin
  descs[d].phase := RESOLVED;
  descs[d].outcome := o;
  descs[d].cause := c;
  descs[d].excused := presetn_window();
  descs[d].covered := false;
  descs[d].stream_seen := false;
  switch o
  case SETS_DONE:
    add_credit(done_bit(descs[d].stream));
  case SETS_ERROR, SETS_ERROR_OR_REJECTED:
    add_credit(error_bit(descs[d].stream));
  case SETS_REJECTED:
    add_credit(REJECTED);
  end;
  close(d);
end;

function matches(d : desc_t; b : event_t) : boolean;
begin
  switch descs[d].outcome
  case SETS_DONE:
    return b = done_bit(descs[d].stream);
  case SETS_ERROR:
    return b = error_bit(descs[d].stream);
  case SETS_REJECTED:
    return b = REJECTED;
  case SETS_ERROR_OR_REJECTED:
    return b = error_bit(descs[d].stream) | b = REJECTED;
  end;
  return false;
end;

-- A report stands for every outcome of its bit decided before it, so two
-- ends of one stream may show once. Each report needs an outcome of its own.
procedure report(b : event_t);
begin
  if OTHER_CHECKS then
    assert credit[b] > 0 "event reported that no outcome owes";
  end;
  if credit[b] > 0 then
    credit[b] := credit[b] - 1;
  end;
  for d : desc_t do
    if d < issued then
      if descs[d].phase = RESOLVED then
        if matches(d, b) then
          descs[d].covered := true;
        end;
        if b = done_bit(descs[d].stream) | b = error_bit(descs[d].stream) then
          descs[d].stream_seen := true;
        end;
        close(d);
      end;
    end;
  end;
end;

procedure clear_partition();
begin
  for s : stream_t do
    part_busy[s] := false;
    part_error[s] := false;
    undefine part_ran[s];
  end;
  part_reject := false;
  part_load := false;
  undefine part_stream;
  undefine part_wait;
end;

function partition_on() : boolean;
begin
  return power != OFF;
end;

-- The partition acts at an edge only if the clamps are open after it
function partition_acts() : boolean;
begin
  return rst_n & (power = RUN | power = DRAIN & power_edges + 1 < DRAIN_EDGES);
end;

function end_stream(f : end_t) : stream_t;
begin
  return (f - 1) / 2;
end;

function end_error(f : end_t) : boolean;
begin
  return (f - 1) % 2 = 1;
end;

ruleset answer : answer_t; finish : end_t; power_step : boolean do
  rule "clk edge"
    ((answer != 0 | finish != 0) -> partition_acts()) &
    (answer != 0 -> part_load) &
    (answer = ACCEPT -> part_load & !part_busy[part_stream]) &
    ((part_load & partition_acts() & answer = 0) -> part_wait + 1 < PART_DELAY) &
    (finish != 0 -> (part_busy[end_stream(finish)] &
                     part_ran[end_stream(finish)] = RUN_PCLK)) &
    (power_step -> rst_n & (power = RUN & power_downs < POWER_DOWNS |
                            power = OFF & power_edges = UP_EDGES))
  ==>
  var
    stream_busy  : array [stream_t] of boolean;
    stream_error : array [stream_t] of boolean;
    desc_reject  : boolean;
    load_in      : boolean;
    load_stream  : stream_t;
    cmd_take     : boolean;
    load_set     : array [stream_t] of boolean;
    stream_end   : array [stream_t] of boolean;
    busy_rise    : array [stream_t] of boolean;
    kill         : boolean;
    killed       : array [stream_t] of boolean;
    any_flight   : boolean;
    flight_owed  : boolean;
    running      : array [stream_t] of boolean;
    event_set    : array [event_t] of boolean;
    event_launch : array [event_t] of boolean;
    hs_reset     : boolean;
    acts         : boolean;
    d            : desc_t;
  begin
    -- Inputs through the clamps. rail_on is the flop that drives the clamps,
    -- and every flop on rst_n takes it at one edge here, so ECO 3's rail_on
    -- terms are already in these.
    for t : stream_t do
      stream_busy[t] := part_busy[t] & partition_on();
      stream_error[t] := part_error[t] & partition_on();
    end;
    desc_reject := part_reject & partition_on();
    load_in := desc_valid;
    undefine load_stream;
    if desc_valid then
      load_stream := desc_stream;
    end;
    acts := partition_acts();

    -- Command take-over and event sources
    cmd_take := cmd_req_sync & !cmd_ack;
    any_flight := false;
    flight_owed := false;
    for t : stream_t do
      load_set[t] := cmd_take & link_up & hold_stream = t;
      stream_end[t] := busy_q[t] & !stream_busy[t] & link_up;
      busy_rise[t] := stream_busy[t] & !busy_q[t] & link_up;
      any_flight := any_flight | load_flight[t];
      flight_owed := flight_owed | load_flight[t] & load_owed[t];
    end;
    kill := rst_seen | abort;
    for t : stream_t do
      killed[t] := (load_flight[t] | load_owed[t]) & kill;
    end;

    for t : stream_t do
      event_set[done_bit(t)] := stream_end[t] & !stream_error[t];
      if ECO3 then
        event_set[error_bit(t)] := stream_end[t] & stream_error[t] | killed[t];
      else
        event_set[error_bit(t)] := stream_end[t] & stream_error[t] | busy_q[t] & abort;
      end;
    end;
    if ECO3 then
      event_set[REJECTED] := desc_reject & !(flight_killed | abort & any_flight) | cmd_refused
                             | flight_owed & kill;
    else
      event_set[REJECTED] := desc_reject | cmd_refused;
    end;
    for b : event_t do
      event_launch[b] := !event_req[b] & !event_ack_sync[b] & (event_pending[b] | event_set[b]);
    end;

    ------------------------------------------------------------------
    -- Checker: the take, then rst_n or a power-down, then the partition

    if cmd_take then
      d := issued - 1;
      if descs[d].phase = CROSSING then
        if link_up then
          if OTHER_CHECKS then
            assert hold_stream = descs[d].stream "command loaded torn";
          end;
          descs[d].phase := LOADING;
        else
          resolve(d, SETS_REJECTED, REFUSED);
        end;
      elsif ECO3 then
        if OTHER_CHECKS then
          error "command taken twice";
        end;
      elsif link_up then
        if OTHER_CHECKS then
          error "command loaded twice";
        end;
      else
        -- The released clk half takes a command again after rst_n
        add_credit(REJECTED);
      end;
    end;

    -- A cut load whose stream still runs would have been rejected. The
    -- released logic may report either bit for any load cut by rst_n.
    for t : stream_t do
      running[t] := false;
    end;
    for e : desc_t do
      if e < issued then
        if descs[e].phase = RUNNING then
          running[descs[e].stream] := true;
        end;
      end;
    end;
    for e : desc_t do
      if e < issued then
        if !rst_n then
          if descs[e].phase = LOADING & !ECO3 then
            resolve(e, SETS_ERROR_OR_REJECTED, RESET_LOADING);
          elsif descs[e].phase = LOADING & running[descs[e].stream] then
            resolve(e, SETS_REJECTED, CUT_BEHIND_RUNNING);
          elsif descs[e].phase = LOADING then
            resolve(e, SETS_ERROR, RESET_LOADING);
          elsif descs[e].phase = RUNNING then
            resolve(e, SETS_ERROR, RESET_RUNNING);
          end;
        elsif power_step & power = RUN then
          if descs[e].phase = LOADING & running[descs[e].stream] then
            resolve(e, SETS_REJECTED, CUT_BEHIND_RUNNING);
          elsif descs[e].phase = LOADING | descs[e].phase = RUNNING then
            resolve(e, SETS_ERROR, POWER_DOWN);
          end;
        end;
      end;
    end;

    -- Answers and ends count only while the link stays up
    if rst_n & power = RUN & !power_step then
      for e : desc_t do
        if e < issued then
          if descs[e].phase = LOADING & answer = ACCEPT then
            descs[e].phase := RUNNING;
          elsif descs[e].phase = LOADING & answer = REJECT then
            resolve(e, SETS_REJECTED, PART_REJECT);
          elsif descs[e].phase = RUNNING & finish != 0 then
            if descs[e].stream = end_stream(finish) then
              resolve(e, end_error(finish) ? SETS_ERROR : SETS_DONE, ENDED);
            end;
          end;
        end;
      end;
    end;

    ------------------------------------------------------------------
    -- Clk halves of the handshakes

    if ECO3 then
      hs_reset := !hs_rst_n;
    else
      hs_reset := !rst_n;
    end;

    if hs_reset then
      cmd_req_meta := false;
      cmd_req_sync := false;
      cmd_ack := false;
      cmd_refused := false;
      for b : event_t do
        event_pending[b] := false;
        event_req[b] := false;
        event_ack_meta[b] := true;
        event_ack_sync[b] := true;
      end;
    else
      cmd_ack := cmd_req_sync;
      cmd_refused := cmd_take & !link_up;
      cmd_req_sync := cmd_req_meta;
      cmd_req_meta := cmd_req;
      for b : event_t do
        event_pending[b] := (event_pending[b] | event_set[b]) & !event_launch[b];
        event_req[b] := event_launch[b] | event_req[b] & !event_ack_sync[b];
        event_ack_sync[b] := event_ack_meta[b];
        event_ack_meta[b] := event_ack[b];
      end;
    end;

    -- Flops on rst_n
    if !rst_n then
      desc_valid := false;
      undefine desc_stream;
      for t : stream_t do
        busy_q[t] := false;
        load_pending[t] := false;
        abort_view[t] := false;
      end;
    else
      desc_valid := cmd_take & link_up;
      undefine desc_stream;
      if cmd_take & link_up then
        desc_stream := hold_stream;
      end;
      for t : stream_t do
        if !ECO3 then
          abort_view[t] := stream_busy[t] | load_pending[t] | load_set[t];
          load_pending[t] := (load_pending[t] | load_set[t]) & !stream_busy[t] & !desc_reject;
        end;
        busy_q[t] := stream_busy[t];
      end;
    end;

    -- Flops that outlive rst_n
    if ECO3 then
      if kill then
        for t : stream_t do
          load_flight[t] := false;
          load_owed[t] := false;
        end;
      else
        for t : stream_t do
          load_flight[t] := load_flight[t] & !busy_rise[t] & !desc_reject | load_set[t];
          load_owed[t] := (load_owed[t] | busy_rise[t]) & !stream_end[t];
        end;
      end;
      if rst_seen then
        flight_killed := false;
      elsif abort then
        flight_killed := any_flight;
      elsif link_up then
        flight_killed := false;
      end;
      rst_seen := rst_seen_meta;
      rst_seen_meta := !rst_n;
      hs_rst_n := hs_meta;
      hs_meta := prst_n;
    end;

    ------------------------------------------------------------------
    settle_hold();

    -- Partition, for the next cycle

    for t : stream_t do
      part_error[t] := false;
    end;
    part_reject := false;
    if acts then
      if answer != 0 then
        if answer = ACCEPT then
          part_busy[part_stream] := true;
          part_ran[part_stream] := 0;
        else
          part_reject := true;
        end;
        part_load := false;
        undefine part_stream;
        undefine part_wait;
      elsif part_load then
        part_wait := part_wait + 1;
      end;
      if finish != 0 then
        part_busy[end_stream(finish)] := false;
        undefine part_ran[end_stream(finish)];
        part_error[end_stream(finish)] := end_error(finish);
      end;
      if load_in then
        assert !part_load "second load in the partition";
        part_load := true;
        part_stream := load_stream;
        part_wait := 0;
      end;
    else
      clear_partition();
    end;

    -- Power controller
    if !rst_n then
      power := OFF;
      power_edges := 0;
      link_up := false;
      abort := false;
    else
      switch power
      case RUN:
        if power_step then
          power_downs := power_downs + 1;
          power := DRAIN;
          power_edges := 0;
          link_up := false;
          abort := true;
        end;
      case DRAIN:
        abort := false;
        if power_edges + 1 = DRAIN_EDGES then
          power := OFF;
          power_edges := 0;
        else
          power_edges := power_edges + 1;
        end;
      case OFF:
        if power_step then
          power := RUN;
          power_edges := 0;
          link_up := true;
        elsif power_edges < UP_EDGES then
          power_edges := power_edges + 1;
        end;
      end;
    end;

    -- Reset lengths and the clock ratio
    if !rst_n & rst_clk < RST_CLK_EDGES then
      rst_clk := rst_clk + 1;
    end;
    if ECO3 & !prst_n & prst_clk < PRST_CLK_EDGES then
      prst_clk := prst_clk + 1;
    end;
    if prst_n then
      prst_after := 1;
    end;
    if clk_count < RATIO then
      clk_count := clk_count + 1;
    end;
  end;
end;

ruleset go : go_t do
  rule "pclk edge"
    clk_count = RATIO &
    (go != 0 -> (prst_n & !cmd_pending() & issued < DESCS))
  ==>
  var
    cmd_accept      : boolean;
    event_seen      : array [event_t] of boolean;
    clk_reset_edge  : boolean;
    ended           : array [stream_t] of boolean;
    aborted         : array [stream_t] of boolean;
    stream_done     : array [stream_t] of boolean;
    stream_error    : array [stream_t] of boolean;
  begin
    cmd_accept := go != 0;
    for b : event_t do
      event_seen[b] := event_req_sync[b] & !event_ack[b];
    end;
    clk_reset_edge := !clk_arst_sync_n & !clk_reset_q;
    for t : stream_t do
      if ECO3 then
        stream_done[t] := event_seen[done_bit(t)];
        stream_error[t] := event_seen[error_bit(t)];
        ended[t] := false;
        aborted[t] := false;
      else
        stream_done[t] := event_seen[done_bit(t)] & clk_arst_sync_n;
        ended[t] := stream_done[t] | event_seen[error_bit(t)] & clk_arst_sync_n;
        aborted[t] := clk_reset_edge &
                      (abort_view_sync[t] | loaded_d1[t] | loaded_d2[t] | loaded_d3[t]) &
                      !(ended_d1[t] | ended_d2[t] | ended_d3[t] | ended_d4[t]);
        stream_error[t] := event_seen[error_bit(t)] & clk_arst_sync_n | aborted[t];
      end;
    end;

    -- IRQ_STATUS takes the events at this edge unless presetn holds it
    if prst_n then
      for t : stream_t do
        if stream_done[t] then
          report(done_bit(t));
        end;
        if stream_error[t] then
          report(error_bit(t));
        end;
      end;
      if event_seen[REJECTED] then
        report(REJECTED);
      end;
    end;

    if cmd_accept then
      descs[issued].phase := CROSSING;
      descs[issued].stream := go - 1;
      descs[issued].excused := false;
      issued := issued + 1;
    end;

    ------------------------------------------------------------------
    -- Clock edge

    if !prst_n then
      if !cmd_req then
        hold_stream := 0;
      end;
      cmd_req := false;
      cmd_ack_meta := true;
      cmd_ack_sync := true;
      for b : event_t do
        event_req_meta[b] := false;
        event_req_sync[b] := false;
        event_ack[b] := false;
      end;
      if !ECO3 then
        clk_arst_meta := true;
        clk_arst_sync_n := true;
        clk_reset_q := false;
        for t : stream_t do
          abort_view_meta[t] := false;
          abort_view_sync[t] := false;
          loaded_d1[t] := false;
          loaded_d2[t] := false;
          loaded_d3[t] := false;
          ended_d1[t] := false;
          ended_d2[t] := false;
          ended_d3[t] := false;
          ended_d4[t] := false;
        end;
      end;
    else
      if cmd_accept then
        cmd_req := true;
        hold_stream := go - 1;
      elsif cmd_ack_sync then
        cmd_req := false;
      end;
      cmd_ack_sync := cmd_ack_meta;
      cmd_ack_meta := cmd_ack;
      for b : event_t do
        event_ack[b] := event_req_sync[b];
        event_req_sync[b] := event_req_meta[b];
        event_req_meta[b] := event_req[b];
      end;
      if !ECO3 then
        clk_reset_q := !clk_arst_sync_n;
        clk_arst_sync_n := clk_arst_meta;
        clk_arst_meta := rst_n;
        for t : stream_t do
          ended_d4[t] := ended_d3[t];
          ended_d3[t] := ended_d2[t];
          ended_d2[t] := ended_d1[t];
          ended_d1[t] := ended[t];
          loaded_d3[t] := loaded_d2[t];
          loaded_d2[t] := loaded_d1[t];
          loaded_d1[t] := abort_view_sync[t];
          abort_view_sync[t] := abort_view_meta[t];
          abort_view_meta[t] := abort_view[t];
        end;
      end;
    end;

    settle_hold();

    -- Streams running across this edge, reset lengths and the clock ratio
    for t : stream_t do
      if part_busy[t] & part_ran[t] < RUN_PCLK then
        part_ran[t] := part_ran[t] + 1;
      end;
    end;
    if !ECO3 & !rst_n & rst_pclk < RST_PCLK_EDGES then
      rst_pclk := rst_pclk + 1;
    end;
    if !prst_n & prst_pclk < PRST_PCLK_EDGES then
      prst_pclk := prst_pclk + 1;
    end;
    clk_count := 0;
  end;
end;

rule "rst_n falls"
  rst_n & rst_count < RST_COUNT
==>
begin
  rst_count := rst_count + 1;
  rst_n := false;
  rst_clk := 0;
  if !ECO3 then
    rst_pclk := 0;
  end;
end;

rule "rst_n rises"
  !rst_n &
  rst_clk = RST_CLK_EDGES &
  (ECO3 | rst_pclk = RST_PCLK_EDGES)
==>
begin
  rst_n := true;
  undefine rst_clk;
  undefine rst_pclk;
end;

-- Whatever waits to be reported when presetn comes may be lost with it
rule "presetn falls"
  prst_n & prst_count < PRST_COUNT
==>
begin
  prst_count := prst_count + 1;
  prst_n := false;
  prst_pclk := 0;
  if ECO3 then
    prst_clk := 0;
  end;
  undefine prst_after;
  for d : desc_t do
    if d < issued then
      if descs[d].phase = CROSSING | descs[d].phase = RESOLVED then
        descs[d].excused := true;
        close(d);
      end;
    end;
  end;
end;

rule "presetn rises"
  !prst_n &
  prst_pclk = PRST_PCLK_EDGES &
  (!ECO3 | prst_clk = PRST_CLK_EDGES)
==>
begin
  prst_n := true;
  undefine prst_pclk;
  undefine prst_clk;
  prst_after := 0;
end;

startstate
begin
  rst_n := true;
  prst_n := true;
  undefine rst_clk;
  undefine rst_pclk;
  undefine prst_pclk;
  undefine prst_clk;
  prst_after := 1;
  clk_count := RATIO;
  rst_count := 0;
  prst_count := 0;
  power_downs := 0;

  power := RUN;
  power_edges := 0;
  link_up := true;
  abort := false;
  clear_partition();

  cmd_req := false;
  undefine hold_stream;
  cmd_ack_meta := false;
  cmd_ack_sync := false;
  cmd_req_meta := false;
  cmd_req_sync := false;
  cmd_ack := false;
  cmd_refused := false;
  desc_valid := false;
  undefine desc_stream;

  hs_meta := true;
  hs_rst_n := true;
  rst_seen_meta := false;
  rst_seen := false;
  flight_killed := false;
  for t : stream_t do
    busy_q[t] := false;
    load_pending[t] := false;
    abort_view[t] := false;
    load_flight[t] := false;
    load_owed[t] := false;
    abort_view_meta[t] := false;
    abort_view_sync[t] := false;
    loaded_d1[t] := false;
    loaded_d2[t] := false;
    loaded_d3[t] := false;
    ended_d1[t] := false;
    ended_d2[t] := false;
    ended_d3[t] := false;
    ended_d4[t] := false;
  end;
  for b : event_t do
    event_pending[b] := false;
    event_req[b] := false;
    event_ack_meta[b] := false;
    event_ack_sync[b] := false;
    event_req_meta[b] := false;
    event_req_sync[b] := false;
    event_ack[b] := false;
    credit[b] := 0;
  end;
  clk_arst_meta := true;
  clk_arst_sync_n := true;
  clk_reset_q := false;

  for d : desc_t do
    undefine descs[d];
  end;
  issued := 0;
end;

------------------------------------------------------------------------
-- Checks, made when nothing is left in flight

function settled() : boolean;
begin
  return rst_n & prst_n & prst_after = 1 & power != DRAIN &
         !cmd_req & !cmd_ack_meta & !cmd_ack_sync &
         !cmd_req_meta & !cmd_req_sync & !cmd_ack & !cmd_refused &
         !desc_valid & !part_load & !part_reject &
         (forall b : event_t do
            !event_pending[b] & !event_req[b] & !event_ack_meta[b] & !event_ack_sync[b] &
            !event_req_meta[b] & !event_req_sync[b] & !event_ack[b]
          end) &
         (forall t : stream_t do
            busy_q[t] = (part_busy[t] & partition_on()) & !part_error[t]
          end) &
         (ECO3 -> hs_meta & hs_rst_n & !rst_seen_meta & !rst_seen &
                  forall t : stream_t do !load_flight[t] end) &
         (!ECO3 -> clk_arst_meta & clk_arst_sync_n & !clk_reset_q &
                   forall t : stream_t do
                     !load_pending[t] &
                     abort_view_meta[t] = abort_view[t] & abort_view_sync[t] = abort_view[t] &
                     loaded_d1[t] = abort_view[t] & loaded_d2[t] = abort_view[t] &
                     loaded_d3[t] = abort_view[t] &
                     !ended_d1[t] & !ended_d2[t] & !ended_d3[t] & !ended_d4[t]
                   end);
end;

invariant "a stream that ends sets one of its bits"
  ENDED_CHECK & settled() ->
    forall d : desc_t do
      (d < issued & descs[d].phase = RESOLVED & descs[d].cause = ENDED & !descs[d].excused)
        -> descs[d].stream_seen
    end;

invariant "a running stream cut by rst_n reports its error"
  CUT_CHECK & settled() ->
    forall d : desc_t do
      (d < issued & descs[d].phase = RESOLVED & descs[d].cause = RESET_RUNNING & !descs[d].excused)
        -> descs[d].covered
    end;

invariant "every outcome reported"
  OTHER_CHECKS & settled() ->
    forall d : desc_t do
      (d < issued & descs[d].phase = RESOLVED & !descs[d].excused) -> descs[d].covered
    end;

invariant "every command taken, unless presetn cut it"
  OTHER_CHECKS & settled() ->
    forall d : desc_t do
      d < issued -> (descs[d].phase != LOADING & (descs[d].phase = CROSSING -> descs[d].excused))
    end;

liveness "the crossings can always come to rest"
  !OTHER_CHECKS | settled();
