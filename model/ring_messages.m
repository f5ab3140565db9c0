-- ============================================================================
-- ring_messages.m
-- Slotted ring message protocol, three stops
-- ============================================================================

const
  STOP_COUNT         : 3;
  SLOT_COUNT         : 3;
  RING_LENGTH        : SLOT_COUNT;
  DEST_STOP          : 2;
  MARK_STOP          : 0;
  STARVE_LIMIT       : 1;

  -- ejection shares at the destination node
  SHARE_REQUEST      : 1;
  SHARE_REPLY        : 1;
  SHARE_OTHER        : 1;

  -- workload
  FLIT_COUNT         : 7;
  AWAITED_REPLY      : 6;
  OTHER_FLIT         : 7;
  QUEUE_LENGTH       : 4;

  -- protocol switches
  CLASS_RESERVATION  : true;
  CREDIT_HOLD        : true;
  REPLY_SLOT         : true;
  MARK_FREE_SLOT     : true;

  -- The mark stop is enabled with the others unless this is false.
  -- REQUEST_AFTER_MARK holds requests back after an enable until the reply
  -- slot has passed.
  MARK_STOP_FIRST    : true;
  REQUEST_AFTER_MARK : true;

  -- Stop TOGGLE_STOP may be disabled and enabled again at any time.
  -- MARK_AT_ENABLE arms a reply-slot mark at every enable of the mark stop.
  -- FLAG_KEPT_DISABLED keeps the outstanding flags across a disable, and
  -- RELEASE_DISABLED lets a disabled stop clear its own reservations.
  ENABLE_TOGGLE      : false;
  TOGGLE_STOP        : 0;
  MARK_AT_ENABLE     : false;
  FLAG_KEPT_DISABLED : true;
  RELEASE_DISABLED   : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  stop_t      : 0..STOP_COUNT-1;
  slot_t      : 0..SLOT_COUNT-1;
  class_t     : 0..1;
  flit_t      : 0..FLIT_COUNT;
  index_t     : 0..QUEUE_LENGTH;
  region_t    : 0..2;
  entry_t     : 0..2;
  credit_t    : 0..2;
  countdown_t : 0..RING_LENGTH;
  starve_t    : 0..STARVE_LIMIT;
  source_t    : 0..1;
  index_pair  : array [class_t] of index_t;

  slot_state : record
    flit     : flit_t;
    retry    : boolean;
    reply    : boolean;
    reserved : boolean;
    owner    : stop_t;
  end;

  hold_state : record
    active : boolean;
    count  : countdown_t;
  end;

  region_state : record
    head  : entry_t;
    count : entry_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  ring          : array [slot_t] of slot_state;
  enabled       : array [stop_t] of boolean;
  held_disabled : array [stop_t] of countdown_t;
  mark_passed   : array [stop_t] of boolean;

  -- staging per stop and class
  arrived       : array [stop_t] of array [class_t] of index_t;
  inserted      : array [stop_t] of array [class_t] of index_t;

  -- reservations
  starve        : array [stop_t] of array [class_t] of starve_t;
  outstanding   : array [stop_t] of array [class_t] of boolean;

  -- reply slot marking
  mark_armed    : boolean;
  mark_timer    : countdown_t;

  -- destination stop credits and holds
  credit        : array [class_t] of credit_t;
  hold          : array [class_t] of hold_state;

  -- ejection buffer and write arbiter
  store         : array [region_t] of array [entry_t] of flit_t;
  written       : array [region_t] of array [entry_t] of flit_t;
  queue         : array [region_t] of region_state;
  returning     : array [region_t] of credit_t;
  pointer       : source_t;

  -- other ring writing the same buffer
  other_state   : enum { OTHER_WAITING, OTHER_REQUESTED, OTHER_SENT };
  other_retry   : boolean;
  other_credit  : credit_t;

  -- agent
  waiting_reply : boolean;
  delivered     : array [flit_t] of boolean;
  last_seen     : array [stop_t] of array [class_t] of index_t;
  reordered     : boolean;

-- ============================================================================
-- Workload
-- ============================================================================

-- Stop 1 alone can fill every slot and the request region with requests for
-- the refusing agent, while stop 0 holds one more request.
function queue_length(stop: stop_t; class: class_t): index_t;
begin
  if stop = 0 & class = 0 then return 1; end;
  if stop = 1 & class = 0 then return 4; end;
  if stop = 1 & class = 1 then return 1; end;
  return 0;
end;

function queue_flit(stop: stop_t; class: class_t; position: index_t): flit_t;
begin
  if stop = 0 then return 1; end;
  if class = 1 then return 6; end;
  return 2 + position;
end;

function flit_class(flit: flit_t): class_t;
begin
  return (flit = 6) ? 1 : 0;
end;

function flit_stop(flit: flit_t): stop_t;
begin
  return (flit = 1) ? 0 : 1;
end;

function flit_position(flit: flit_t): index_t;
begin
  if flit >= 2 & flit <= 5 then return flit - 2; end;
  return 0;
end;

function share(region: region_t): credit_t;
begin
  if region = 0 then return SHARE_REQUEST; end;
  if region = 1 then return SHARE_REPLY; end;
  return SHARE_OTHER;
end;

function base(region: region_t): entry_t;
begin
  if region = 0 then return 0; end;
  if region = 1 then return SHARE_REQUEST; end;
  return SHARE_REQUEST + SHARE_REPLY;
end;

-- ============================================================================
-- Functions
-- ============================================================================

function has_head(stop: stop_t; class: class_t): boolean;
begin
  return inserted[stop][class] < arrived[stop][class];
end;

-- A stop that waits for the reply slot holds its requests back.
function may_send(stop: stop_t; class: class_t): boolean;
begin
  return has_head(stop, class) & (class = 1 | !REQUEST_AFTER_MARK | mark_passed[stop]);
end;

function head(stop: stop_t; class: class_t): flit_t;
begin
  return queue_flit(stop, class, inserted[stop][class]);
end;

procedure empty_slot(var slot: slot_state);
begin
  slot.flit := 0;
  slot.retry := false;
end;

procedure buffer_write(region: region_t; flit: flit_t);
var tail: entry_t;
begin
  if queue[region].count >= share(region) then
    error "write into a full region";
  end;
  tail := (queue[region].head + queue[region].count) % share(region);
  store[region][tail] := flit;
  written[region][queue[region].count] := flit;
  queue[region].count := queue[region].count + 1;
end;

procedure clean_slot(var slot: slot_state);
begin
  if slot.flit = 0 then
    slot.retry := false;
  end;
  if !slot.reserved then
    undefine slot.owner;
  end;
end;

-- ============================================================================
-- Destination stop: request, arbitration, extraction
-- ============================================================================

-- Returns true when the flit is extracted from the slot.
function eject(var slot: slot_state; held: boolean; other_requests: boolean): boolean;
var
  class     : class_t;
  request   : boolean;
  retry     : boolean;
  granted   : boolean;
  other_won : boolean;
begin
  class := flit_class(slot.flit);

  -- request decision at R1
  request := false;
  retry := slot.retry;
  if held then
    request := credit[class] > 0;
    retry := true;
  elsif credit[class] > ((CREDIT_HOLD & hold[class].active) ? 1 : 0) then
    request := true;
  elsif CREDIT_HOLD & !hold[class].active then
    hold[class].active := true;
    hold[class].count := RING_LENGTH;
  end;

  if request then
    credit[class] := credit[class] - 1;
  end;

  -- write arbiter, retried first, then round robin
  granted := false;
  other_won := false;
  if request & other_requests then
    if retry != other_retry then
      granted := retry;
    else
      granted := pointer = 0;
    end;
    other_won := !granted;
  elsif request then
    granted := true;
  elsif other_requests then
    other_won := true;
  end;

  if granted then
    pointer := 1;
  elsif other_won then
    pointer := 0;
  end;

  -- other ring outcome
  if other_requests then
    if other_won then
      buffer_write(2, OTHER_FLIT);
      other_state := OTHER_SENT;
      other_retry := false;
    else
      other_credit := other_credit + 1;
      other_state := OTHER_WAITING;
      other_retry := true;
    end;
  end;

  -- slot-grab at R3
  if held then
    if granted then
      hold[class].active := false;
      undefine hold[class].count;
    else
      hold[class].count := RING_LENGTH;
    end;
  end;

  if granted then
    buffer_write(class, slot.flit);
    return true;
  end;

  if request then
    credit[class] := credit[class] + 1;
  end;
  slot.retry := true;
  return false;
end;

-- ============================================================================
-- Insertion, reservation and reply-slot mark
-- ============================================================================

procedure insert_flit(var slot: slot_state; stop: stop_t; class: class_t);
begin
  slot.flit := head(stop, class);
  slot.retry := false;
  inserted[stop][class] := inserted[stop][class] + 1;
  starve[stop][class] := 0;
  if slot.reserved & slot.owner = stop then
    slot.reserved := false;
    undefine slot.owner;
  end;
end;

-- Class of the reservation a slot carries, when class reservations are used.
function reserved_class(slot: slot_state): class_t;
begin
  return slot.reply ? 1 : 0;
end;

procedure insert_class_rule(var slot: slot_state; stop: stop_t; free: boolean);
var class: class_t;
begin
  if slot.reserved & slot.owner = stop then
    class := reserved_class(slot);
    if free & may_send(stop, class) then
      insert_flit(slot, stop, class);
      outstanding[stop][class] := false;
      return;
    elsif !has_head(stop, class) then
      slot.reserved := false;
      undefine slot.owner;
      outstanding[stop][class] := false;
    else
      return;
    end;
  end;

  if !free | slot.reserved then
    return;
  end;

  if slot.reply then
    if has_head(stop, 1) then
      insert_flit(slot, stop, 1);
    end;
  elsif has_head(stop, 1) then
    insert_flit(slot, stop, 1);
  elsif may_send(stop, 0) then
    insert_flit(slot, stop, 0);
  end;
end;

-- One reservation per stop for either class, on any slot without one.
procedure insert_single_rule(var slot: slot_state; stop: stop_t; free: boolean);
begin
  if slot.reserved & slot.owner = stop then
    if !has_head(stop, 0) & !has_head(stop, 1) then
      slot.reserved := false;
      undefine slot.owner;
      outstanding[stop][0] := false;
    elsif !free then
      return;
    elsif has_head(stop, 1) then
      insert_flit(slot, stop, 1);
      outstanding[stop][0] := false;
      return;
    elsif !slot.reply & may_send(stop, 0) then
      insert_flit(slot, stop, 0);
      outstanding[stop][0] := false;
      return;
    else
      return;
    end;
  end;

  if !free | slot.reserved then
    return;
  end;

  if slot.reply then
    if has_head(stop, 1) then
      insert_flit(slot, stop, 1);
    end;
  elsif has_head(stop, 1) then
    insert_flit(slot, stop, 1);
  elsif may_send(stop, 0) then
    insert_flit(slot, stop, 0);
  end;
end;

procedure reserve(var slot: slot_state; stop: stop_t);
var class: class_t;
begin
  if CLASS_RESERVATION then
    for c: class_t do
      if starve[stop][c] = STARVE_LIMIT & !outstanding[stop][c]
         & has_head(stop, c) & !slot.reserved & slot.reply = (c = 1) then
        slot.reserved := true;
        slot.owner := stop;
        outstanding[stop][c] := true;
      end;
    end;
  else
    if (starve[stop][0] = STARVE_LIMIT | starve[stop][1] = STARVE_LIMIT)
       & !outstanding[stop][0] & !slot.reserved then
      slot.reserved := true;
      slot.owner := stop;
      outstanding[stop][0] := true;
    end;
  end;
end;

procedure count_starve(stop: stop_t; before: index_pair);
begin
  for c: class_t do
    if inserted[stop][c] = before[c] & has_head(stop, c) then
      if starve[stop][c] < STARVE_LIMIT then
        starve[stop][c] := starve[stop][c] + 1;
      end;
    end;
  end;
end;

-- The timer counts slots since the enable or the last reply slot. Once armed,
-- the mark waits for an empty slot, and a passing reply slot does not disarm it.
procedure mark_reply_slot(var slot: slot_state);
begin
  if !REPLY_SLOT then
    return;
  end;
  if mark_armed & slot.flit = 0 & (!MARK_FREE_SLOT | !slot.reserved) then
    slot.reply := true;
    mark_armed := false;
    mark_timer := 0;
    return;
  end;
  if slot.reply then
    mark_timer := 0;
  elsif mark_timer < RING_LENGTH then
    mark_timer := mark_timer + 1;
    if mark_timer = RING_LENGTH then
      mark_armed := true;
    end;
  end;
end;

function holds_reservation(stop: stop_t): boolean;
begin
  return exists s: slot_t do ring[s].reserved & ring[s].owner = stop end;
end;

-- A disabled stop passes the slot unchanged, apart from clearing its own
-- outstanding reservation. The count runs while it still holds one.
procedure disabled_cycle(stop: stop_t; var slot: slot_state);
var class: class_t;
begin
  if RELEASE_DISABLED & slot.reserved & slot.owner = stop then
    class := CLASS_RESERVATION ? reserved_class(slot) : 0;
    if outstanding[stop][class] then
      slot.reserved := false;
      undefine slot.owner;
      outstanding[stop][class] := false;
    end;
  end;
  if !holds_reservation(stop) then
    held_disabled[stop] := 0;
  elsif held_disabled[stop] < RING_LENGTH then
    held_disabled[stop] := held_disabled[stop] + 1;
  end;
end;

procedure stop_cycle(stop: stop_t; var slot: slot_state; other_requests: boolean);
var
  free   : boolean;
  before : index_pair;
  held   : array [class_t] of boolean;
begin
  if !enabled[stop] then
    disabled_cycle(stop, slot);
    return;
  end;

  -- hold countdown
  for c: class_t do
    held[c] := false;
    if stop = DEST_STOP & hold[c].active then
      hold[c].count := hold[c].count - 1;
      if hold[c].count = 0 then
        held[c] := true;
        if slot.flit = 0 | flit_class(slot.flit) != c then
          hold[c].active := false;
          undefine hold[c].count;
        end;
      end;
    end;
  end;

  -- extraction
  if stop = DEST_STOP & slot.flit != 0 then
    if eject(slot, held[flit_class(slot.flit)], other_requests) then
      empty_slot(slot);
    end;
  end;

  if stop = MARK_STOP then
    mark_reply_slot(slot);
  end;

  -- a slot marked here counts as passed
  if REQUEST_AFTER_MARK & slot.reply then
    mark_passed[stop] := true;
  end;

  -- insertion
  free := slot.flit = 0;
  before := inserted[stop];
  if CLASS_RESERVATION then
    insert_class_rule(slot, stop, free);
  else
    insert_single_rule(slot, stop, free);
  end;

  reserve(slot, stop);
  count_starve(stop, before);
  clean_slot(slot);
end;

-- The mark timer counts from the enable, so a reply slot still on the ring
-- is not marked again.
procedure enable_stop(stop: stop_t);
begin
  enabled[stop] := true;
  held_disabled[stop] := 0;
  mark_passed[stop] := false;
  if stop = MARK_STOP then
    mark_armed := MARK_AT_ENABLE;
    mark_timer := 0;
  end;
end;

-- Starvation counts are cleared while the node is disabled. The outstanding
-- flags stay until the reservations are released.
procedure disable_stop(stop: stop_t);
begin
  enabled[stop] := false;
  for c: class_t do
    starve[stop][c] := 0;
    if !FLAG_KEPT_DISABLED then
      outstanding[stop][c] := false;
    end;
  end;
  if stop = MARK_STOP then
    mark_armed := false;
    mark_timer := 0;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for s: slot_t do
    ring[s].flit := 0;
    ring[s].retry := false;
    ring[s].reply := false;
    ring[s].reserved := false;
    undefine ring[s].owner;
  end;
  mark_armed := false;
  mark_timer := 0;
  for t: stop_t do
    enabled[t] := false;
    held_disabled[t] := 0;
    mark_passed[t] := false;
    if MARK_STOP_FIRST | t != MARK_STOP then
      enable_stop(t);
    end;
    for c: class_t do
      arrived[t][c] := 0;
      inserted[t][c] := 0;
      starve[t][c] := 0;
      outstanding[t][c] := false;
      last_seen[t][c] := 0;
    end;
  end;
  for c: class_t do
    credit[c] := share(c);
    hold[c].active := false;
    undefine hold[c].count;
  end;
  for r: region_t do
    undefine store[r];
    undefine written[r];
    queue[r].head := 0;
    queue[r].count := 0;
    returning[r] := 0;
  end;
  pointer := 0;
  other_state := OTHER_WAITING;
  other_retry := false;
  other_credit := SHARE_OTHER;
  waiting_reply := true;
  for f: flit_t do
    delivered[f] := false;
  end;
  reordered := false;
end;

-- ============================================================================
-- Ring cycle
-- ============================================================================

-- Every enabled stop handles the slot in front of it, then the ring moves on
-- by one slot. The other ring's request, if posted, meets this cycle's request
-- from the destination stop at the write arbiter.
rule "ring cycle"
  true
==>
var
  next           : array [slot_t] of slot_state;
  other_requests : boolean;
  touched        : boolean;
begin
  other_requests := other_state = OTHER_REQUESTED;
  touched := false;

  for t: stop_t do
    if t = DEST_STOP & ring[t].flit != 0 & enabled[t] then
      touched := true;
    end;
    stop_cycle(t, ring[t], other_requests & t = DEST_STOP & ring[t].flit != 0);
  end;

  -- an uncontested request from the other ring is granted as well
  if other_requests & !touched then
    buffer_write(2, OTHER_FLIT);
    other_state := OTHER_SENT;
    other_retry := false;
    pointer := 0;
  end;

  for s: slot_t do
    next[(s + 1) % SLOT_COUNT] := ring[s];
  end;
  ring := next;
end;

-- ============================================================================
-- Environment
-- ============================================================================

ruleset t: stop_t; c: class_t do
  rule "agent offers flit"
    enabled[t] & arrived[t][c] < queue_length(t, c)
  ==>
  begin
    arrived[t][c] := arrived[t][c] + 1;
  end;
end;

ruleset t: stop_t do
  rule "node enabled"
    !enabled[t] & (t = MARK_STOP | (ENABLE_TOGGLE & t = TOGGLE_STOP))
  ==>
  begin
    enable_stop(t);
  end;

  rule "node disabled"
    enabled[t] & ENABLE_TOGGLE & t = TOGGLE_STOP
  ==>
  begin
    disable_stop(t);
  end;
end;

rule "other ring requests"
  other_state = OTHER_WAITING & other_credit > 0
==>
begin
  other_credit := other_credit - 1;
  other_state := OTHER_REQUESTED;
end;

ruleset r: region_t do
  rule "credit returns"
    returning[r] > 0
  ==>
  begin
    returning[r] := returning[r] - 1;
    if r = 2 then
      if other_credit >= SHARE_OTHER then
        error "credit return beyond the share";
      end;
      other_credit := other_credit + 1;
    else
      if credit[r] >= share(r) then
        error "credit return beyond the share";
      end;
      credit[r] := credit[r] + 1;
    end;
  end;

  -- Replies are presented first, and a waiting agent takes no request.
  rule "agent takes flit"
    queue[r].count > 0
    & (r = 1
       | (!waiting_reply & queue[1].count = 0))
  ==>
  var flit: flit_t;
  begin
    flit := store[r][queue[r].head];
    if flit != written[r][0] then
      error "region read out of write order";
    end;
    if delivered[flit] then
      error "flit delivered twice";
    end;
    delivered[flit] := true;
    undefine store[r][queue[r].head];
    queue[r].head := (queue[r].head + 1) % share(r);
    queue[r].count := queue[r].count - 1;

    -- write-order record moves up by one
    for e: entry_t do
      if e < queue[r].count then
        written[r][e] := written[r][e + 1];
      end;
    end;
    undefine written[r][queue[r].count];
    returning[r] := returning[r] + 1;
    if flit = AWAITED_REPLY then
      waiting_reply := false;
    end;
    if flit != OTHER_FLIT then
      if flit_position(flit) < last_seen[flit_stop(flit)][flit_class(flit)] then
        reordered := true;
      end;
      last_seen[flit_stop(flit)][flit_class(flit)] := flit_position(flit);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function flit_places(flit: flit_t): 0..10;
var places: 0..10;
begin
  places := 0;
  if flit != OTHER_FLIT then
    if flit_position(flit) >= inserted[flit_stop(flit)][flit_class(flit)] then
      places := places + 1;
    end;
  elsif other_state != OTHER_SENT then
    places := places + 1;
  end;
  for s: slot_t do
    if ring[s].flit = flit then
      places := places + 1;
    end;
  end;
  for r: region_t do
    for e: entry_t do
      if e < queue[r].count then
        if store[r][(queue[r].head + e) % share(r)] = flit then
          places := places + 1;
        end;
      end;
    end;
  end;
  if delivered[flit] then
    places := places + 1;
  end;
  return places;
end;

invariant "no region holds more than its share"
  forall r: region_t do queue[r].count <= share(r) end;

invariant "every flit is in exactly one place"
  forall f: flit_t do f = 0 | flit_places(f) = 1 end;

invariant "credits are conserved"
  forall c: class_t do
    credit[c] + queue[c].count + returning[c] = share(c)
  end
  & other_credit + queue[2].count + returning[2]
    + ((other_state = OTHER_REQUESTED) ? 1 : 0) = SHARE_OTHER;

invariant "a region holds its flits in write order"
  forall r: region_t do
    forall e: entry_t do
      e < queue[r].count
      -> store[r][(queue[r].head + e) % share(r)] = written[r][e]
    end
  end;

function reservation_count(stop: stop_t; class: class_t): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: slot_t do
    if ring[s].reserved & ring[s].owner = stop
       & (!CLASS_RESERVATION | reserved_class(ring[s]) = class) then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "at most one reservation of a class per stop"
  forall t: stop_t do
    forall c: class_t do reservation_count(t, c) <= 1 end
  end;

invariant "one reservation per outstanding flag"
  forall t: stop_t do
    forall c: class_t do
      CLASS_RESERVATION
        ? reservation_count(t, c) = (outstanding[t][c] ? 1 : 0)
        : (c = 1 | reservation_count(t, 0) = (outstanding[t][0] ? 1 : 0))
    end
  end;

invariant "a disabled stop clears its reservations within a lap"
  forall t: stop_t do held_disabled[t] < RING_LENGTH end;

invariant "at most one reply slot"
  (forall s: slot_t do
     forall u: slot_t do
       (ring[s].reply & ring[u].reply) -> s = u
     end
   end);

cover "flits of one stop reach the agent out of order"
  reordered;

liveness "every flit can still reach the agent"
  forall f: flit_t do f = 0 | delivered[f] end;
