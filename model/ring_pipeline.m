-- ============================================================================
-- ring_pipeline.m
-- Ring stop R0..R4 pipeline, credits and write arbiter
-- ============================================================================

const
  OUTSIDE_COUNT      : 1;
  RING_LENGTH        : 5 + OUTSIDE_COUNT;
  SHARE_REQUEST      : 1;
  SHARE_REPLY        : 1;
  SHARE_OTHER        : 1;
  LAP_LIMIT          : 3;

  -- protocol switches
  REQUEST_WITH_CREDIT : true;
  CREDIT_HOLD         : true;
  TOKENS_AHEAD        : true;
  HOLD_OPENS_GATE     : true;

  -- Let the other source send retried requests. The lap limit does not hold
  -- then, because round robin is fair to sources and not to single flits.
  OTHER_RETRIES       : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  stage_t   : 0..4;
  outside_t : 0..OUTSIDE_COUNT-1;
  class_t   : 0..1;
  credit_t  : 0..2;
  count_t   : 0..RING_LENGTH;
  lap_t     : 0..LAP_LIMIT;
  age_t     : 0..2;
  kind_t    : enum { EMPTY, CANDIDATE };

  slot_state : record
    kind    : kind_t;
    class   : class_t;
    retry   : boolean;
    reply   : boolean;
    tracked : boolean;
  end;

  request_state : record
    valid : boolean;
    class : class_t;
    retry : boolean;
    held  : boolean;
  end;

  hold_state : record
    active : boolean;
    count  : count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  stage        : array [stage_t] of slot_state;
  outside      : array [outside_t] of slot_state;

  -- stop under test
  credit       : array [class_t] of credit_t;
  hold         : array [class_t] of hold_state;
  request      : request_state;
  grant        : request_state;
  extract      : request_state;
  crossbar     : request_state;
  returned     : array [class_t] of boolean;

  -- destination buffer and its write arbiter
  stored       : array [0..2] of credit_t;
  pointer      : 0..1;
  other_credit : credit_t;
  other_write  : array [age_t] of boolean;
  other_return : boolean;

  -- checks
  grant_age    : array [age_t] of boolean;
  laps         : lap_t;

-- ============================================================================
-- Functions
-- ============================================================================

function share(region: 0..2): credit_t;
begin
  if region = 0 then return SHARE_REQUEST; end;
  if region = 1 then return SHARE_REPLY; end;
  return SHARE_OTHER;
end;

procedure clear_slot(var slot: slot_state);
begin
  slot.kind := EMPTY;
  undefine slot.class;
  slot.retry := false;
  slot.tracked := false;
end;

procedure clear_request(var message: request_state);
begin
  message.valid := false;
  undefine message.class;
  message.retry := false;
  message.held := false;
end;

function tracked_on_ring(): boolean;
begin
  return (exists s: stage_t do stage[s].tracked end)
       | (exists o: outside_t do outside[o].tracked end);
end;

-- Root gate enable of the stop under test
function gate_open(): boolean;
begin
  return (exists s: stage_t do stage[s].kind != EMPTY end)
       | request.valid | grant.valid | extract.valid
       | (exists c: class_t do credit[c] != share(c) | returned[c] end)
       | (HOLD_OPENS_GATE & (hold[0].active | hold[1].active));
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for s: stage_t do
    clear_slot(stage[s]);
    stage[s].reply := false;
  end;
  for o: outside_t do
    clear_slot(outside[o]);
    outside[o].reply := true;
  end;
  for c: class_t do
    credit[c] := share(c);
    hold[c].active := false;
    undefine hold[c].count;
    returned[c] := false;
  end;
  clear_request(request);
  clear_request(grant);
  clear_request(extract);
  clear_request(crossbar);
  for r: 0..2 do
    stored[r] := 0;
  end;
  pointer := 0;
  other_credit := SHARE_OTHER;
  for a: age_t do
    other_write[a] := false;
    grant_age[a] := false;
  end;
  other_return := false;
  laps := 0;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- One rule is one core_clk cycle. The choices are the other stops' insertion
-- into the slot outside this stop, the other source's request and the
-- destination's read.
ruleset
  ring_action : 0..2;
  other_asks  : 0..2;
  read_region : 0..3
do
rule "cycle"
  (other_asks = 0 | other_credit > 0)
  & (other_asks != 2 | OTHER_RETRIES)
  & (read_region = 3 | stored[read_region] > 0)
  & (read_region != 3 | (stored[0] = 0 & stored[1] = 0 & stored[2] = 0))
==>
var
  open        : boolean;
  registered  : array [class_t] of credit_t;
  clock_slots : boolean;
  entering    : slot_state;
  leaving     : slot_state;
  at_r1       : slot_state;
  at_r3       : slot_state;
  held        : array [class_t] of boolean;
  asks        : boolean;
  ask_held    : boolean;
  ask_class   : class_t;
  available   : credit_t;
  granted     : boolean;
  other_won   : boolean;
  other_retry : boolean;
  next_grant  : request_state;
begin
  open := gate_open();
  registered := credit;
  clock_slots := open | TOKENS_AHEAD;
  entering := outside[OUTSIDE_COUNT - 1];
  at_r1 := stage[1];
  at_r3 := stage[3];

  ------------------------------------------------------------------------
  -- Fixed-latency checks
  ------------------------------------------------------------------------

  if grant_age[2] != crossbar.valid then
    error "grant not followed by exactly one write three cycles later";
  end;
  if crossbar.valid & other_write[2] then
    error "two writes into the buffer in one cycle";
  end;

  ------------------------------------------------------------------------
  -- Destination buffer
  ------------------------------------------------------------------------

  if crossbar.valid then
    if stored[crossbar.class] >= share(crossbar.class) then
      error "write into a full region";
    end;
    stored[crossbar.class] := stored[crossbar.class] + 1;
  end;
  if other_write[2] then
    if stored[2] >= SHARE_OTHER then
      error "write into a full region";
    end;
    stored[2] := stored[2] + 1;
  end;

  -- credit_in counted at the end of its pulse
  for c: class_t do
    if returned[c] then
      if credit[c] >= share(c) then
        error "credit return beyond the share";
      end;
      credit[c] := credit[c] + 1;
      returned[c] := false;
    end;
  end;
  if other_return then
    other_credit := other_credit + 1;
    other_return := false;
  end;

  if read_region != 3 then
    stored[read_region] := stored[read_region] - 1;
    if read_region = 2 then
      other_return := true;
    else
      returned[read_region] := true;
    end;
  end;

  ------------------------------------------------------------------------
  -- Write arbiter, combinational on the registered requests
  ------------------------------------------------------------------------

  other_retry := other_asks = 2;
  if other_asks != 0 then
    other_credit := other_credit - 1;
  end;

  granted := false;
  other_won := false;
  if request.valid & other_asks != 0 then
    if request.retry != other_retry then
      granted := request.retry;
    else
      granted := pointer = 0;
    end;
    other_won := !granted;
  elsif request.valid then
    granted := true;
  elsif other_asks != 0 then
    other_won := true;
  end;

  if granted then
    pointer := 1;
  elsif other_won then
    pointer := 0;
  end;

  if other_asks != 0 & !other_won then
    other_credit := other_credit + 1;
  end;

  other_write[2] := other_write[1];
  other_write[1] := other_write[0];
  grant_age[2] := grant_age[1];
  grant_age[1] := grant_age[0];
  other_write[0] := other_won;
  grant_age[0] := granted;

  ------------------------------------------------------------------------
  -- Root-gated registers
  ------------------------------------------------------------------------

  if open then

    -- crossbar and extract registers
    crossbar := extract;
    clear_request(extract);

    -- slot-grab at R3
    if grant.valid & !REQUEST_WITH_CREDIT & credit[grant.class] = 0 then
      at_r3.retry := true;
    elsif grant.valid then
      if at_r3.kind != CANDIDATE | at_r3.class != grant.class then
        error "grant with no candidate at R3";
      end;
      if !REQUEST_WITH_CREDIT then
        credit[grant.class] := credit[grant.class] - 1;
      end;
      extract := grant;
      if at_r3.tracked then
        laps := 0;
      end;
      clear_slot(at_r3);
    elsif at_r3.kind = CANDIDATE then
      at_r3.retry := true;
    end;

    -- grant registered, or credit given back
    next_grant := request;
    if request.valid & !granted then
      if REQUEST_WITH_CREDIT then
        credit[request.class] := credit[request.class] + 1;
      end;
      clear_request(next_grant);
    end;
    if request.valid & request.held & granted then
      hold[request.class].active := false;
      undefine hold[request.class].count;
    end;
    grant := next_grant;

    -- hold countdown
    for c: class_t do
      held[c] := false;
      if hold[c].active then
        if hold[c].count = 0 then
          held[c] := true;
        else
          hold[c].count := hold[c].count - 1;
        end;
      end;
    end;

    -- request decision at R1, on the registered counters
    if held[0] & !at_r1.tracked then
      error "hold countdown expired on another slot";
    end;
    asks := false;
    ask_held := false;
    if at_r1.kind = CANDIDATE then
      ask_class := at_r1.class;
      available := registered[ask_class];
      if hold[ask_class].active & !held[ask_class] & available > 0 then
        available := available - 1;
      end;
      if at_r1.tracked then
        if laps = LAP_LIMIT then
          error "a lapping flit passed R1 too often";
        end;
        laps := laps + 1;
      end;
      if !REQUEST_WITH_CREDIT then
        asks := true;
      elsif held[ask_class] then
        asks := registered[ask_class] > 0;
        ask_held := asks;
        hold[ask_class].count := RING_LENGTH - 1;
      elsif available > 0 then
        asks := true;
      elsif CREDIT_HOLD then
        if !hold[ask_class].active then
          hold[ask_class].active := true;
          hold[ask_class].count := RING_LENGTH - 1;
          if ask_class = 0 then
            at_r1.tracked := true;
            laps := 0;
          end;
        end;
      elsif ask_class = 0 & !tracked_on_ring() then
        at_r1.tracked := true;
        laps := 0;
      end;
    end;

    -- held slot gone, hold ends
    for c: class_t do
      if held[c] & (at_r1.kind != CANDIDATE | at_r1.class != c) then
        hold[c].active := false;
        undefine hold[c].count;
      end;
    end;

    clear_request(request);
    if asks then
      request.valid := true;
      request.class := ask_class;
      request.retry := at_r1.retry | ask_held;
      request.held := ask_held;
      if REQUEST_WITH_CREDIT then
        credit[ask_class] := credit[ask_class] - 1;
      end;
    end;
  else
    crossbar := extract;
  end;

  ------------------------------------------------------------------------
  -- Slot registers
  ------------------------------------------------------------------------

  -- other stops insert flits for this stop's destination
  if ring_action = 1 & entering.kind = EMPTY & !entering.reply then
    entering.kind := CANDIDATE;
    entering.class := 0;
  elsif ring_action = 2 & entering.kind = EMPTY then
    entering.kind := CANDIDATE;
    entering.class := 1;
  end;

  if clock_slots then
    leaving := stage[4];
    stage[4] := at_r3;
    stage[3] := stage[2];
    stage[2] := at_r1;
    stage[1] := stage[0];
  else
    leaving := stage[4];
  end;
  stage[0] := entering;

  for o: outside_t do
    if o > 0 then
      outside[o] := outside[o - 1];
    end;
  end;
  outside[0] := leaving;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function reply_count(): 0..RING_LENGTH;
var count: 0..RING_LENGTH;
begin
  count := 0;
  for s: stage_t do
    if stage[s].reply then count := count + 1; end;
  end;
  for o: outside_t do
    if outside[o].reply then count := count + 1; end;
  end;
  return count;
end;

invariant "exactly one reply slot on the ring"
  reply_count() = 1;

invariant "no region holds more than its share"
  forall r: 0..2 do stored[r] <= share(r) end;

-- Credits of class c: counter, request in flight, grant registered, extract
-- and crossbar registers, stored flits and the return pulse.
function credits_out(c: class_t): 0..8;
var count: 0..8;
begin
  count := stored[c];
  if REQUEST_WITH_CREDIT & request.valid & request.class = c then
    count := count + 1;
  end;
  if REQUEST_WITH_CREDIT & grant.valid & grant.class = c then
    count := count + 1;
  end;
  if extract.valid & extract.class = c then count := count + 1; end;
  if crossbar.valid & crossbar.class = c then count := count + 1; end;
  if returned[c] then count := count + 1; end;
  return count;
end;

invariant "credits are conserved"
  forall c: class_t do credit[c] + credits_out(c) = share(c) end;

liveness "a lapping flit can always be delivered"
  !tracked_on_ring();
