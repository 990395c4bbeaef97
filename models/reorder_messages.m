-- scaled sizes
-- The sequence space is 32 (real 65536), a context has 4 slots (real 16), early
-- is 1 to 3 ahead (real 1 to 15), beyond the window is 4 to 15 ahead (real 16 to
-- 32767), late is the upper half (real 32768 and up) and a flow that is not
-- synchronized takes its first arrival as 2 ahead (real 8). The peer of flow 0
-- starts at 28, so its numbers wrap and lie in the late half of a zeroed flow.
const
  SPACE: 32;
  HALF: 16;
  PEER_BASE: 28;
  SLOTS: 4;
  RESYNC: 2;
  FLOWS: 2;
  CONTEXTS: 1;
  REPLAY: 4;
  SENDS: 6;
  SENDS_OTHER: 1;
  LOSSES: 1;
  DUPLICATES: 1;
  EVENTS: 0;

  -- rule switches, all true for the specified rules
  FIXED_WINDOW: true;
  FIXED_PARKING: true;
  FIXED_UNSYNCHRONIZED: true;
  FIXED_EXPECTED_DUPLICATE: true;

type
  sequence_t: 0..SPACE-1;
  distance_t: 0..SPACE-1;
  flow_t: 0..FLOWS-1;
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..SENDS;
  sent_t: 0..SENDS-1;
  mark_t: -1..SENDS;
  replay_position_t: 0..REPLAY-1;
  replay_count_t: 0..REPLAY;
  kind_t: enum { ARRIVAL, SETUP_RESYNC, SETUP_EXPECTED };

  descriptor_t: record
    valid: boolean;
    flow: flow_t;
    index: index_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    index: index_t;
  end;

  flow_state_t: record
    expected: sequence_t;
    unsynchronized: boolean;
    has_context: boolean;
    context: context_t;
    drain: boolean;
    give_up: boolean;
    target: sequence_t;
    flush: boolean;
  end;

  context_state_t: record
    busy: boolean;
    owner: flow_t;
    slot: array [slot_t] of descriptor_t;
  end;

var
  -- peers and access paths
  -- Both access paths together are a bag of copies in flight, so arrivals
  -- come in any order, which covers every skew between the two accesses.
  base: array [flow_t] of sequence_t;
  next_index: array [flow_t] of index_t;
  in_flight: array [flow_t] of array [sent_t] of 0..2;
  losses_left: 0..LOSSES;
  duplicates_left: 0..DUPLICATES;
  events_left: 0..EVENTS;

  -- reorder state
  flows: array [flow_t] of flow_state_t;
  contexts: array [context_t] of context_state_t;
  replay: array [replay_position_t] of operation_t;
  replay_count: replay_count_t;

  -- checker state
  last_released: array [flow_t] of mark_t;
  newest_judged: array [flow_t] of mark_t;
  floor: array [flow_t] of index_t;

function window(): distance_t;
begin
  if FIXED_WINDOW then
    return SLOTS - 1;
  else
    return SLOTS;
  end;
end;

function sends(f: flow_t): index_t;
begin
  if f = 0 then
    return SENDS;
  else
    return SENDS_OTHER;
  end;
end;

function sequence(f: flow_t; x: index_t): sequence_t;
begin
  return (base[f] + x) % SPACE;
end;

function distance(s: sequence_t; e: sequence_t): distance_t;
begin
  return (s + SPACE - e) % SPACE;
end;

function held_count(c: context_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: slot_t do
    if contexts[c].slot[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds(f: flow_t; s: sequence_t): boolean;
begin
  return flows[f].has_context & contexts[flows[f].context].slot[s % SLOTS].valid;
end;

function flushing(): boolean;
begin
  return exists f: flow_t do flows[f].flush end;
end;

function drained(): boolean;
begin
  return (forall f: flow_t do next_index[f] = sends(f) & !flows[f].has_context end)
       & (forall f: flow_t do forall x: sent_t do in_flight[f][x] = 0 end end)
       & replay_count = 0;
end;

-- checked events
procedure release(f: flow_t; x: index_t);
begin
  assert x > last_released[f] "flow released out of order or twice";
  last_released[f] := x;
end;

procedure drop_late(f: flow_t; x: index_t; newest_before: mark_t);
begin
  assert x <= newest_before | x < floor[f] "descriptor dropped as late before anything newer passed";
end;

procedure drop_duplicate(f: flow_t; x: index_t; s: sequence_t);
begin
  assert contexts[flows[f].context].slot[s % SLOTS].index = x "descriptor dropped as a duplicate of another";
end;

procedure free_context(f: flow_t);
begin
  clear contexts[flows[f].context];
  flows[f].has_context := false;
  flows[f].context := 0;
  flows[f].drain := false;
  flows[f].give_up := false;
  flows[f].target := 0;
  flows[f].flush := false;
end;

procedure take_context(f: flow_t; c: context_t);
begin
  contexts[c].busy := true;
  contexts[c].owner := f;
  flows[f].has_context := true;
  flows[f].context := c;
end;

-- decide stage
procedure judge_arrival(f: flow_t; x: index_t; var parked: boolean);
var
  s: sequence_t;
  d: distance_t;
  newest_before: mark_t;
  found: boolean;
begin
  parked := false;
  newest_before := newest_judged[f];
  if x > newest_judged[f] then
    newest_judged[f] := x;
  end;
  s := sequence(f, x);

  if flows[f].unsynchronized then
    assert !flows[f].has_context "unsynchronized flow holds a context";
    flows[f].expected := (s + SPACE - RESYNC) % SPACE;
    flows[f].unsynchronized := false;
  end;
  d := distance(s, flows[f].expected);

  if d = 0 then
    if FIXED_EXPECTED_DUPLICATE & holds(f, s) then
      drop_duplicate(f, x, s);
    else
      release(f, x);
      flows[f].expected := (s + 1) % SPACE;
      flows[f].drain := holds(f, flows[f].expected);
    end;

  elsif d <= window() then
    if !flows[f].has_context then
      found := false;
      for c: context_t do
        if !found & !contexts[c].busy then
          take_context(f, c);
          found := true;
        end;
      end;
    end;
    if !flows[f].has_context then
      release(f, x);
      flows[f].expected := (s + 1) % SPACE;
    elsif holds(f, s) then
      drop_duplicate(f, x, s);
    else
      contexts[flows[f].context].slot[s % SLOTS].valid := true;
      contexts[flows[f].context].slot[s % SLOTS].flow := f;
      contexts[flows[f].context].slot[s % SLOTS].index := x;
    end;

  elsif d < HALF then
    if !flows[f].has_context | !FIXED_PARKING then
      release(f, x);
      flows[f].expected := (s + 1) % SPACE;
      flows[f].drain := holds(f, flows[f].expected);
    else
      parked := true;
      flows[f].flush := true;
    end;

  else
    drop_late(f, x, newest_before);
  end;
end;

procedure apply_setup(f: flow_t; kind: kind_t; x: index_t);
begin
  if flows[f].has_context then
    free_context(f);
  end;
  if kind = SETUP_RESYNC then
    flows[f].expected := 0;
    flows[f].unsynchronized := true;
    last_released[f] := -1;
    newest_judged[f] := -1;
    floor[f] := 0;
  else
    flows[f].expected := sequence(f, x);
    flows[f].unsynchronized := false;
    floor[f] := x;
    last_released[f] := -1;
    newest_judged[f] := -1;
  end;
end;

procedure apply(operation: operation_t; var parked: boolean);
begin
  parked := false;
  if operation.kind = ARRIVAL then
    judge_arrival(operation.flow, operation.index, parked);
  else
    apply_setup(operation.flow, operation.kind, operation.index);
  end;
end;

procedure park(operation: operation_t);
begin
  replay[replay_count] := operation;
  replay_count := replay_count + 1;
end;

procedure issue(operation: operation_t);
var parked: boolean;
begin
  if replay_count > 0 then
    park(operation);
  else
    apply(operation, parked);
    if parked then
      park(operation);
    end;
  end;
end;

-- an operation may enter only while no parked one waits, or while the
-- parked flow still drains and the replay buffer has room
function can_issue(): boolean;
begin
  return replay_count = 0 | (flushing() & replay_count < REPLAY);
end;

-- peers
ruleset f: flow_t do
  rule "send"
    next_index[f] < sends(f)
  ==>
  begin
    in_flight[f][next_index[f]] := 1;
    next_index[f] := next_index[f] + 1;
  end;

  rule "lose"
    next_index[f] < sends(f) & losses_left > 0
  ==>
  begin
    next_index[f] := next_index[f] + 1;
    losses_left := losses_left - 1;
  end;
end;

ruleset f: flow_t; x: sent_t do
  rule "duplicate"
    duplicates_left > 0 & x < next_index[f] & x + 3 >= next_index[f] & in_flight[f][x] < 2
  ==>
  begin
    in_flight[f][x] := in_flight[f][x] + 1;
    duplicates_left := duplicates_left - 1;
  end;

  -- arrivals
  rule "arrive"
    in_flight[f][x] > 0 & can_issue()
  ==>
  var operation: operation_t;
  begin
    operation.valid := true;
    operation.kind := ARRIVAL;
    operation.flow := f;
    operation.index := x;
    in_flight[f][x] := in_flight[f][x] - 1;
    issue(operation);
  end;
end;

-- drain, give-up and flush steps
ruleset f: flow_t do
  rule "step"
    flows[f].has_context
    & (flows[f].drain | flows[f].give_up | flows[f].flush)
  ==>
  var
    c: context_t;
    e: sequence_t;
  begin
    c := flows[f].context;
    e := flows[f].expected;
    if contexts[c].slot[e % SLOTS].valid then
      assert sequence(f, contexts[c].slot[e % SLOTS].index) = e "released descriptor is not the expected one";
      release(f, contexts[c].slot[e % SLOTS].index);
      clear contexts[c].slot[e % SLOTS];
    else
      assert flows[f].give_up | flows[f].flush "drain step found no descriptor";
    end;
    if flows[f].give_up & flows[f].target = e then
      flows[f].give_up := false;
      flows[f].target := 0;
    end;
    flows[f].expected := (e + 1) % SPACE;
    flows[f].drain := holds(f, flows[f].expected);
    if held_count(c) = 0 then
      free_context(f);
    end;
  end;
end;

-- per-descriptor timeout, abstract time
ruleset f: flow_t; i: slot_t do
  rule "timeout"
    flows[f].has_context & contexts[flows[f].context].slot[i].valid
  ==>
  var t: sequence_t;
  begin
    t := sequence(f, contexts[flows[f].context].slot[i].index);
    if !flows[f].give_up
       | distance(t, flows[f].expected) > distance(flows[f].target, flows[f].expected) then
      flows[f].give_up := true;
      flows[f].target := t;
    end;
  end;
end;

-- replay
rule "replay"
  replay_count > 0 & !flushing()
==>
var parked: boolean;
begin
  apply(replay[0], parked);
  if !parked then
    for p: replay_position_t do
      if p < REPLAY - 1 then
        replay[p] := replay[p + 1];
      end;
    end;
    clear replay[REPLAY - 1];
    replay_count := replay_count - 1;
  end;
end;

-- flow setup through the table port
ruleset f: flow_t do
  rule "setup expected"
    events_left > 0 & can_issue()
  ==>
  var operation: operation_t;
  begin
    operation.valid := true;
    operation.kind := SETUP_EXPECTED;
    operation.flow := f;
    operation.index := next_index[f];
    events_left := events_left - 1;
    issue(operation);
  end;

  rule "setup resync"
    FIXED_UNSYNCHRONIZED & events_left > 0 & can_issue()
  ==>
  var operation: operation_t;
  begin
    operation.valid := true;
    operation.kind := SETUP_RESYNC;
    operation.flow := f;
    operation.index := 0;
    events_left := events_left - 1;
    issue(operation);
  end;
end;

-- core reset
procedure sweep();
begin
  for f: flow_t do
    clear flows[f];
    flows[f].unsynchronized := FIXED_UNSYNCHRONIZED;
    last_released[f] := -1;
    newest_judged[f] := -1;
    floor[f] := 0;
  end;
  clear contexts;
  clear replay;
  replay_count := 0;
end;

rule "core reset"
  events_left > 0
==>
begin
  events_left := events_left - 1;
  sweep();
end;

rule "idle"
  drained()
==>
begin
end;

startstate "start"
  begin
    clear in_flight;
    clear next_index;
    base[0] := PEER_BASE;
    base[1] := 0;
    losses_left := LOSSES;
    duplicates_left := DUPLICATES;
    events_left := EVENTS;
    sweep();
  end;

-- ownership
invariant "a context belongs to one flow"
  forall c: context_t do
    contexts[c].busy ->
      (flows[contexts[c].owner].has_context & flows[contexts[c].owner].context = c)
  end
  & forall f: flow_t do
    flows[f].has_context ->
      (contexts[flows[f].context].busy & contexts[flows[f].context].owner = f)
  end;

invariant "a slot holds one descriptor of its context's flow"
  forall c: context_t do
    forall i: slot_t do
      contexts[c].slot[i].valid ->
        (contexts[c].busy
         & contexts[c].slot[i].flow = contexts[c].owner
         & sequence(contexts[c].owner, contexts[c].slot[i].index) % SLOTS = i)
    end
  end;

invariant "a busy context holds a descriptor"
  forall c: context_t do
    contexts[c].busy -> held_count(c) > 0
  end;

-- queues drain
liveness "every descriptor leaves"
  drained();
