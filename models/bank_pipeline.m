-- scaled sizes, as in the message model
-- Uplink sequence space 32 (real 65536), 4 slots a context (real 16), early 1
-- to 3 ahead (real 1 to 15), resynchronization 2 below the first arrival (real
-- 8). Downlink sequence numbers are counted modulo 4, which is enough to see
-- a repeated or skipped number.
const
  SPACE: 32;
  HALF: 16;
  SLOTS: 4;
  RESYNC: 2;
  FLOWS: 2;
  CONTEXTS: 1;
  REPLAY: 4;
  QUEUE: 4;
  SENDS: 6;
  SENDS_OTHER: 0;
  LOSSES: 0;
  EVENTS: 0;
  PEER_BASE: 28;
  START_SYNCHRONIZED: true;
  DL_REQUESTS: 6;
  DL_SPACE: 4;
  CONFIGURATIONS: 2;

  -- which pipeline runs; they share no table, so each is checked alone
  CHECK_UPLINK: true;
  CHECK_DOWNLINK: false;

  -- rule switches, all true or 3 for the specified rules
  FIXED_WINDOW: true;
  FIXED_PARKING: true;
  FIXED_UNSYNCHRONIZED: true;
  FIXED_EXPECTED_DUPLICATE: true;
  BYPASS_DEPTH: 3;

  -- the RTL's variants
  -- With HOLD_LANDING, bank work enters at U2 and the operation in U1 waits
  -- there until the replay is done, so a replay buffer of 3 is enough. With
  -- EARLY_CONTEXT_READ, the decide stage takes the held slots and the expected
  -- number read at U2, with the decision just ahead forwarded for the same flow.
  HOLD_LANDING: false;
  EARLY_CONTEXT_READ: false;
  FORWARD_DECISION: true;
  COMPARE_CONTEXT_READ: true;

type
  sequence_t: 0..SPACE-1;
  distance_t: 0..SPACE-1;
  flow_t: 0..FLOWS-1;
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..SENDS;
  sent_t: 0..SENDS-1;
  mark_t: -1..SENDS;
  steps_t: 0..SPACE;
  replay_position_t: 0..REPLAY-1;
  replay_count_t: 0..REPLAY;
  queue_count_t: 0..QUEUE;
  kind_t: enum { ARRIVAL, STEP, TIMEOUT, SETUP_RESYNC, SETUP_EXPECTED };
  action_t: enum { NONE, HOLD, RELEASE_ARRIVAL, RELEASE_SLOT };
  dl_sequence_t: 0..DL_SPACE-1;
  configuration_t: 0..CONFIGURATIONS-1;
  dl_kind_t: enum { DESCRIPTOR, WRITE_STATE, WRITE_CONFIGURATION };

  flow_row_t: record
    expected: sequence_t;
    unsynchronized: boolean;
    has_context: boolean;
    context: context_t;
  end;

  context_read_t: record
    found: boolean;
    held: array [slot_t] of boolean;
    expected: slot_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    index: index_t;
    target: sequence_t;
    replayed: boolean;
    data: flow_row_t;
    context_read: context_read_t;
  end;

  decided_t: record
    valid: boolean;
    flow: flow_t;
    row: flow_row_t;
    action: action_t;
    index: index_t;
    context: context_t;
    slot: slot_t;
    expected: sequence_t;
  end;

  write_back_t: record
    valid: boolean;
    flow: flow_t;
    row: flow_row_t;
  end;

  slot_word_t: record
    valid: boolean;
    flow: flow_t;
    index: index_t;
  end;

  context_flops_t: record
    busy: boolean;
    owner: flow_t;
    held: array [slot_t] of boolean;
    held_index: array [slot_t] of index_t;
    expected_low: slot_t;
    give_up: boolean;
    target: sequence_t;
    flush: boolean;
    outstanding: steps_t;
    pending: steps_t;
    timeout: boolean;
    timeout_target: sequence_t;
  end;

  parked_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    index: index_t;
  end;

  dl_operation_t: record
    valid: boolean;
    kind: dl_kind_t;
    flow: flow_t;
    expected: dl_sequence_t;
    state: dl_sequence_t;
  end;

  dl_write_back_t: record
    valid: boolean;
    flow: flow_t;
    state: dl_sequence_t;
  end;

var
  -- uplink peers: a bag of descriptors in flight on both accesses
  base: array [flow_t] of sequence_t;
  next_index: array [flow_t] of index_t;
  in_flight: array [flow_t] of array [sent_t] of boolean;
  losses_left: 0..LOSSES;
  events_left: 0..EVENTS;
  table_request: parked_t;

  -- uplink tables and pipeline
  live: array [flow_t] of flow_row_t;
  slots: array [context_t] of array [slot_t] of slot_word_t;
  contexts: array [context_t] of context_flops_t;
  stage_1: operation_t;
  stage_2: operation_t;
  stage_3: operation_t;
  stage_4: decided_t;
  write_back_1: write_back_t;
  write_back_2: write_back_t;
  replay: array [replay_position_t] of parked_t;
  replay_count: replay_count_t;
  replay_in_flight: boolean;
  queue_count: queue_count_t;

  -- uplink checker
  last_released: array [flow_t] of mark_t;
  newest_judged: array [flow_t] of mark_t;
  floor: array [flow_t] of index_t;

  -- downlink tables and pipeline
  dl_live: array [flow_t] of dl_sequence_t;
  dl_configuration: array [flow_t] of configuration_t;
  dl_stage_1: dl_operation_t;
  dl_stage_2: dl_operation_t;
  dl_stage_3: dl_operation_t;
  dl_stage_4: dl_write_back_t;
  dl_write_back_1: dl_write_back_t;
  dl_write_back_2: dl_write_back_t;

  -- downlink checker: the state each flow must have in the order the bank took its requests
  dl_reference: array [flow_t] of dl_sequence_t;
  dl_reference_configuration: array [flow_t] of configuration_t;
  dl_requests_left: 0..DL_REQUESTS;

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
    if contexts[c].held[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds(row: flow_row_t; s: sequence_t): boolean;
begin
  return row.has_context & contexts[row.context].held[s % SLOTS];
end;

-- steps the context still needs: up to the give-up target, to the last held
-- descriptor when flushing, else over the run of held descriptors
function steps_needed(row: flow_row_t): steps_t;
var
  c: context_t;
  n: steps_t;
  highest: steps_t;
begin
  if !row.has_context then
    return 0;
  end;
  c := row.context;
  n := 0;
  if contexts[c].flush then
    highest := 0;
    for k: 0..SLOTS-1 do
      if contexts[c].held[(row.expected + k) % SLOTS] then
        highest := k + 1;
      end;
    end;
    return highest;
  end;
  if contexts[c].give_up then
    n := distance(contexts[c].target, row.expected) + 1;
  end;
  while n < SLOTS & contexts[c].held[(row.expected + n) % SLOTS] do
    n := n + 1;
  end;
  return n;
end;

-- uplink: newest row of a flow through the bypass
function newest_row(f: flow_t; data: flow_row_t): flow_row_t;
begin
  if stage_4.valid & stage_4.flow = f then
    return stage_4.row;
  elsif BYPASS_DEPTH >= 2 & write_back_1.valid & write_back_1.flow = f then
    return write_back_1.row;
  elsif BYPASS_DEPTH >= 3 & write_back_2.valid & write_back_2.flow = f then
    return write_back_2.row;
  else
    return data;
  end;
end;

function architectural_row(f: flow_t): flow_row_t;
begin
  if stage_4.valid & stage_4.flow = f then
    return stage_4.row;
  elsif write_back_1.valid & write_back_1.flow = f then
    return write_back_1.row;
  elsif write_back_2.valid & write_back_2.flow = f then
    return write_back_2.row;
  else
    return live[f];
  end;
end;

function owns_context(f: flow_t): boolean;
var row: flow_row_t;
begin
  row := architectural_row(f);
  return row.has_context;
end;

function context_of(f: flow_t): context_t;
var row: flow_row_t;
begin
  row := architectural_row(f);
  return row.context;
end;

function expected_of(f: flow_t): sequence_t;
var row: flow_row_t;
begin
  row := architectural_row(f);
  return row.expected;
end;

function in_pipeline(): 0..5;
var n: 0..5;
begin
  n := 0;
  if stage_1.valid then n := n + 1; end;
  if stage_2.valid then n := n + 1; end;
  if stage_3.valid then n := n + 1; end;
  if stage_4.valid then n := n + 1; end;
  return n;
end;

function credits(): 0..QUEUE;
begin
  if queue_count + in_pipeline() >= QUEUE then
    return 0;
  else
    return QUEUE - queue_count - in_pipeline();
  end;
end;

-- registered busy towards the crossbar
function busy(): boolean;
begin
  return (exists c: context_t do contexts[c].pending > 0 | contexts[c].timeout end)
       | replay_count > 0
       | credits() = 0;
end;

function uplink_drained(): boolean;
begin
  return (forall f: flow_t do next_index[f] = sends(f) end)
       & (forall f: flow_t do forall x: sent_t do !in_flight[f][x] end end)
       & !stage_1.valid & !stage_2.valid & !stage_3.valid & !stage_4.valid
       & (forall c: context_t do !contexts[c].busy end)
       & replay_count = 0 & queue_count = 0 & !table_request.valid;
end;

-- checked events
procedure push_release(f: flow_t; x: index_t);
begin
  assert queue_count < QUEUE "release queue overflow";
  assert x > last_released[f] "flow released out of order or twice";
  last_released[f] := x;
  queue_count := queue_count + 1;
end;

procedure free_context(var row: flow_row_t);
begin
  clear contexts[row.context];
  row.has_context := false;
  row.context := 0;
end;

procedure schedule(row: flow_row_t);
var
  c: context_t;
  n: steps_t;
begin
  if row.has_context then
    c := row.context;
    n := steps_needed(row);
    if n > contexts[c].outstanding then
      contexts[c].pending := contexts[c].pending + n - contexts[c].outstanding;
      contexts[c].outstanding := n;
    end;
  end;
end;

procedure park(operation: operation_t);
begin
  assert replay_count < REPLAY "replay buffer overflow";
  replay[replay_count].valid := true;
  replay[replay_count].kind := operation.kind;
  replay[replay_count].flow := operation.flow;
  replay[replay_count].index := operation.index;
  replay_count := replay_count + 1;
end;

procedure pop_replay();
begin
  for p: replay_position_t do
    if p < REPLAY - 1 then
      replay[p] := replay[p + 1];
    end;
  end;
  clear replay[REPLAY - 1];
  replay_count := replay_count - 1;
end;

-- context row of a flow as read at U2, found by its owner
function read_context(f: flow_t): context_read_t;
var result: context_read_t;
begin
  clear result;
  for c: context_t do
    if contexts[c].busy & contexts[c].owner = f then
      result.found := true;
      result.held := contexts[c].held;
      result.expected := contexts[c].expected_low;
    end;
  end;
  return result;
end;

-- The decision now in U4 was made after that read, so it is applied here. A
-- context it took was read as empty, and one it freed reads as none.
function forwarded_read(operation: operation_t): context_read_t;
var view: context_read_t;
begin
  view := operation.context_read;
  if FORWARD_DECISION & stage_4.valid & stage_4.flow = operation.flow then
    if !stage_4.row.has_context then
      clear view;
    else
      view.found := true;
      if stage_4.action = HOLD then
        view.held[stage_4.slot] := true;
      elsif stage_4.action = RELEASE_SLOT then
        view.held[stage_4.slot] := false;
      end;
      view.expected := stage_4.row.expected % SLOTS;
    end;
  end;
  return view;
end;

-- uplink decide stage (U4)
procedure decide(operation: operation_t; var result: decided_t);
var
  f: flow_t;
  row: flow_row_t;
  s: sequence_t;
  d: distance_t;
  newest_before: mark_t;
  found: boolean;
  c: context_t;
  parked: boolean;
  view: context_read_t;
  viewed: context_t;
  swapped: boolean;
  table_held: array [slot_t] of boolean;
begin
  clear result;
  f := operation.flow;
  row := newest_row(f, operation.data);
  result.valid := true;
  result.flow := f;
  result.action := NONE;
  parked := false;

  -- the early read stands in for the table until the decision is made
  swapped := false;
  viewed := 0;
  clear table_held;
  if EARLY_CONTEXT_READ then
    view := forwarded_read(operation);
    if COMPARE_CONTEXT_READ then
      assert view.found = row.has_context
             & (row.has_context ->
                  (view.expected = row.expected % SLOTS
                   & forall i: slot_t do view.held[i] = contexts[row.context].held[i] end))
             "context row read at U2 differs from the table";
    end;
    if row.has_context then
      viewed := row.context;
      table_held := contexts[viewed].held;
      contexts[viewed].held := view.held;
      swapped := true;
    end;
  end;

  if operation.replayed then
    replay_in_flight := false;
  end;

  if (operation.kind = ARRIVAL | operation.kind = SETUP_RESYNC | operation.kind = SETUP_EXPECTED)
     & replay_count > 0 & !operation.replayed then
    -- behind a parked operation
    park(operation);

  elsif operation.kind = ARRIVAL then
    newest_before := newest_judged[f];
    if operation.index > newest_judged[f] then
      newest_judged[f] := operation.index;
    end;
    s := sequence(f, operation.index);
    if row.unsynchronized then
      assert !row.has_context "unsynchronized flow holds a context";
      row.expected := (s + SPACE - RESYNC) % SPACE;
      row.unsynchronized := false;
    end;
    d := distance(s, row.expected);

    if d = 0 then
      if FIXED_EXPECTED_DUPLICATE & holds(row, s) then
        assert false "descriptor dropped as a duplicate of another";
      else
        result.action := RELEASE_ARRIVAL;
        result.index := operation.index;
        row.expected := (s + 1) % SPACE;
      end;

    elsif d <= window() then
      if !row.has_context then
        found := false;
        for k: context_t do
          if !found & !contexts[k].busy then
            contexts[k].busy := true;
            contexts[k].owner := f;
            row.has_context := true;
            row.context := k;
            found := true;
          end;
        end;
      end;
      if !row.has_context then
        result.action := RELEASE_ARRIVAL;
        result.index := operation.index;
        row.expected := (s + 1) % SPACE;
      elsif holds(row, s) then
        assert contexts[row.context].held_index[s % SLOTS] = operation.index
               "descriptor dropped as a duplicate of another";
      else
        contexts[row.context].held[s % SLOTS] := true;
        contexts[row.context].held_index[s % SLOTS] := operation.index;
        result.action := HOLD;
        result.index := operation.index;
        result.context := row.context;
        result.slot := s % SLOTS;
      end;

    elsif d < HALF then
      if !row.has_context | !FIXED_PARKING then
        result.action := RELEASE_ARRIVAL;
        result.index := operation.index;
        row.expected := (s + 1) % SPACE;
      else
        parked := true;
        contexts[row.context].flush := true;
      end;

    else
      assert operation.index <= newest_before | operation.index < floor[f]
             "descriptor dropped as late before anything newer passed";
    end;

  elsif operation.kind = STEP then
    if row.has_context then
      c := row.context;
      if contexts[c].outstanding > 0 then
        contexts[c].outstanding := contexts[c].outstanding - 1;
      end;
      if contexts[c].held[row.expected % SLOTS] then
        contexts[c].held[row.expected % SLOTS] := false;
        contexts[c].held_index[row.expected % SLOTS] := 0;
        result.action := RELEASE_SLOT;
        result.context := c;
        result.slot := row.expected % SLOTS;
        result.expected := row.expected;
        if contexts[c].give_up & contexts[c].target = row.expected then
          contexts[c].give_up := false;
        end;
        row.expected := (row.expected + 1) % SPACE;
      elsif contexts[c].give_up | contexts[c].flush then
        if contexts[c].give_up & contexts[c].target = row.expected then
          contexts[c].give_up := false;
        end;
        row.expected := (row.expected + 1) % SPACE;
      end;
    end;

  elsif operation.kind = TIMEOUT then
    if row.has_context then
      c := row.context;
      if contexts[c].held[operation.target % SLOTS]
         & distance(operation.target, row.expected) <= window() then
        if !contexts[c].give_up
           | distance(operation.target, row.expected) > distance(contexts[c].target, row.expected) then
          contexts[c].give_up := true;
          contexts[c].target := operation.target;
        end;
      end;
    end;

  else
    -- flow setup
    if row.has_context then
      free_context(row);
    end;
    if operation.kind = SETUP_RESYNC then
      row.expected := 0;
      row.unsynchronized := true;
      last_released[f] := -1;
      newest_judged[f] := -1;
      floor[f] := 0;
    else
      row.expected := sequence(f, operation.index);
      row.unsynchronized := false;
      floor[f] := operation.index;
      last_released[f] := -1;
      newest_judged[f] := -1;
    end;
  end;

  if row.has_context then
    if held_count(row.context) = 0 then
      free_context(row);
    end;
  end;
  if operation.replayed & !parked then
    pop_replay();
  end;
  if parked & !operation.replayed then
    park(operation);
  end;
  schedule(row);

  if swapped & contexts[viewed].busy then
    contexts[viewed].held := table_held;
    if result.action = HOLD then
      contexts[viewed].held[result.slot] := true;
    elsif result.action = RELEASE_SLOT then
      contexts[viewed].held[result.slot] := false;
    end;
  end;
  if EARLY_CONTEXT_READ & row.has_context then
    contexts[row.context].expected_low := row.expected % SLOTS;
  end;
  result.row := row;
end;

-- one uplink clock edge
procedure uplink_edge(arrival: boolean; f: flow_t; x: sent_t; table: boolean);
var
  decided: decided_t;
  issued: operation_t;
  word: slot_word_t;
  read_data: flow_row_t;
  chosen: boolean;
  landing_waits: boolean;
  entering: operation_t;
  leaving: operation_t;
begin
  -- issue at U1 from the registered state: bank work first, else the crossbar
  clear issued;
  chosen := false;
  for c: context_t do
    if !chosen & contexts[c].pending > 0 & credits() > 0 then
      issued.valid := true;
      issued.kind := STEP;
      issued.flow := contexts[c].owner;
      contexts[c].pending := contexts[c].pending - 1;
      chosen := true;
    end;
  end;
  for c: context_t do
    if !chosen & contexts[c].timeout & credits() > 0 then
      issued.valid := true;
      issued.kind := TIMEOUT;
      issued.flow := contexts[c].owner;
      issued.target := contexts[c].timeout_target;
      contexts[c].timeout := false;
      contexts[c].timeout_target := 0;
      chosen := true;
    end;
  end;
  if !chosen & replay_count > 0 & !replay_in_flight & credits() > 0
     & !(exists c: context_t do contexts[c].flush end) then
    issued.valid := true;
    issued.kind := replay[0].kind;
    issued.flow := replay[0].flow;
    issued.index := replay[0].index;
    issued.replayed := true;
    replay_in_flight := true;
    chosen := true;
  end;
  -- the RTL keeps U1 while its bank injects at U2 or a replay goes on
  landing_waits := HOLD_LANDING & (chosen | replay_count > 0);
  assert !(landing_waits & (arrival | table)) "crossbar request while U1 waits";
  if !chosen & arrival then
    issued.valid := true;
    issued.kind := ARRIVAL;
    issued.flow := f;
    issued.index := x;
    in_flight[f][x] := false;
  elsif !chosen & table then
    issued.valid := true;
    issued.kind := table_request.kind;
    issued.flow := table_request.flow;
    issued.index := table_request.index;
    clear table_request;
  end;

  -- edge 5 of the operation in U4: slot access, release, live-state write
  if stage_4.valid then
    if stage_4.action = HOLD then
      slots[stage_4.context][stage_4.slot].valid := true;
      slots[stage_4.context][stage_4.slot].flow := stage_4.flow;
      slots[stage_4.context][stage_4.slot].index := stage_4.index;
    elsif stage_4.action = RELEASE_SLOT then
      word := slots[stage_4.context][stage_4.slot];
      assert word.valid & word.flow = stage_4.flow
             & sequence(word.flow, word.index) = stage_4.expected
             "released descriptor is not the one held";
      push_release(word.flow, word.index);
    elsif stage_4.action = RELEASE_ARRIVAL then
      push_release(stage_4.flow, stage_4.index);
    end;
  end;

  if landing_waits then
    entering := issued;
  else
    entering := stage_1;
  end;

  -- live-state read for U2 returns only earlier writes
  if entering.valid then
    read_data := live[entering.flow];
  else
    clear read_data;
  end;

  -- context row read at U2, before this edge's decision is written
  leaving := stage_2;
  if EARLY_CONTEXT_READ & leaving.valid then
    leaving.context_read := read_context(leaving.flow);
  end;

  -- decide, with the three updates the memory does not return yet
  if stage_3.valid then
    decide(stage_3, decided);
  else
    clear decided;
  end;

  if stage_4.valid then
    live[stage_4.flow] := stage_4.row;
  end;
  write_back_2 := write_back_1;
  if stage_4.valid then
    write_back_1.valid := true;
    write_back_1.flow := stage_4.flow;
    write_back_1.row := stage_4.row;
  else
    clear write_back_1;
  end;
  stage_4 := decided;

  stage_3 := leaving;
  stage_2 := entering;
  if stage_2.valid then
    stage_2.data := read_data;
  end;

  if !landing_waits then
    stage_1 := issued;
  end;
end;

-- uplink rules
ruleset f: flow_t do
  rule "send"
    CHECK_UPLINK & next_index[f] < sends(f)
  ==>
  begin
    in_flight[f][next_index[f]] := true;
    next_index[f] := next_index[f] + 1;
  end;

  rule "lose"
    CHECK_UPLINK & next_index[f] < sends(f) & losses_left > 0
  ==>
  begin
    next_index[f] := next_index[f] + 1;
    losses_left := losses_left - 1;
  end;

  rule "table write expected"
    CHECK_UPLINK & events_left > 0 & !table_request.valid
  ==>
  begin
    table_request.valid := true;
    table_request.kind := SETUP_EXPECTED;
    table_request.flow := f;
    table_request.index := next_index[f];
    events_left := events_left - 1;
  end;

  rule "table write resync"
    CHECK_UPLINK & FIXED_UNSYNCHRONIZED & events_left > 0 & !table_request.valid
  ==>
  begin
    table_request.valid := true;
    table_request.kind := SETUP_RESYNC;
    table_request.flow := f;
    table_request.index := 0;
    events_left := events_left - 1;
  end;
end;

-- a held descriptor's timer may expire at any time after it was held
ruleset c: context_t; i: slot_t do
  rule "timer expires"
    CHECK_UPLINK & contexts[c].busy & contexts[c].held[i] & !contexts[c].timeout
  ==>
  begin
    contexts[c].timeout := true;
    contexts[c].timeout_target := sequence(contexts[c].owner, contexts[c].held_index[i]);
  end;
end;

ruleset f: flow_t; x: sent_t do
  rule "clock with arrival"
    CHECK_UPLINK & in_flight[f][x] & !busy()
  ==>
  begin
    uplink_edge(true, f, x, false);
  end;
end;

rule "clock with table operation"
  CHECK_UPLINK & table_request.valid & !busy()
==>
begin
  uplink_edge(false, 0, 0, true);
end;

rule "clock"
  CHECK_UPLINK & !uplink_drained()
==>
begin
  uplink_edge(false, 0, 0, false);
end;

rule "release queue pop"
  CHECK_UPLINK & queue_count > 0
==>
begin
  queue_count := queue_count - 1;
end;

procedure uplink_sweep();
begin
  for f: flow_t do
    clear live[f];
    live[f].unsynchronized := FIXED_UNSYNCHRONIZED;
    if START_SYNCHRONIZED then
      live[f].expected := base[f];
      live[f].unsynchronized := false;
    end;
    last_released[f] := -1;
    newest_judged[f] := -1;
    floor[f] := 0;
  end;
  clear slots;
  clear contexts;
  clear stage_1;
  clear stage_2;
  clear stage_3;
  clear stage_4;
  clear write_back_1;
  clear write_back_2;
  clear replay;
  replay_count := 0;
  replay_in_flight := false;
  queue_count := 0;
  clear table_request;
end;

rule "core reset"
  CHECK_UPLINK & events_left > 0
==>
begin
  events_left := events_left - 1;
  uplink_sweep();
end;

rule "uplink idle"
  CHECK_UPLINK & uplink_drained()
==>
begin
end;

-- downlink: newest sequence number through the bypass
function dl_newest(f: flow_t; data: dl_sequence_t): dl_sequence_t;
begin
  if dl_stage_4.valid & dl_stage_4.flow = f then
    return dl_stage_4.state;
  elsif BYPASS_DEPTH >= 2 & dl_write_back_1.valid & dl_write_back_1.flow = f then
    return dl_write_back_1.state;
  elsif BYPASS_DEPTH >= 3 & dl_write_back_2.valid & dl_write_back_2.flow = f then
    return dl_write_back_2.state;
  else
    return data;
  end;
end;

-- one downlink clock edge
procedure downlink_edge(request: boolean; kind: dl_kind_t; f: flow_t);
var
  forward: dl_write_back_t;
  state: dl_sequence_t;
  live_data: dl_sequence_t;
  landing: dl_operation_t;
begin
  -- forward stage (R4): newest state, stamp, increment
  clear forward;
  if dl_stage_3.valid then
    state := dl_newest(dl_stage_3.flow, dl_stage_3.state);
    forward.valid := true;
    forward.flow := dl_stage_3.flow;
    if dl_stage_3.kind = DESCRIPTOR then
      assert state = dl_stage_3.expected "downlink sequence number used twice or skipped";
      forward.state := (state + 1) % DL_SPACE;
    elsif dl_stage_3.kind = WRITE_STATE then
      forward.state := dl_stage_3.expected;
    else
      forward.state := state;
    end;
  end;

  -- the live-state read at R2 returns only earlier writes
  if dl_stage_1.valid then
    live_data := dl_live[dl_stage_1.flow];
  else
    live_data := 0;
  end;
  if dl_stage_4.valid then
    dl_live[dl_stage_4.flow] := dl_stage_4.state;
  end;
  dl_write_back_2 := dl_write_back_1;
  dl_write_back_1 := dl_stage_4;
  dl_stage_4 := forward;

  dl_stage_3 := dl_stage_2;
  dl_stage_2 := dl_stage_1;
  if dl_stage_2.valid then
    dl_stage_2.state := live_data;
  end;

  -- request lands at R1; the configuration port reads or writes at this edge
  clear landing;
  if request then
    landing.valid := true;
    landing.kind := kind;
    landing.flow := f;
    if kind = DESCRIPTOR then
      assert dl_configuration[f] = dl_reference_configuration[f] "descriptor steered with a configuration out of order";
      landing.expected := dl_reference[f];
      dl_reference[f] := (dl_reference[f] + 1) % DL_SPACE;
    elsif kind = WRITE_STATE then
      landing.expected := (dl_reference[f] + 2) % DL_SPACE;
      dl_reference[f] := landing.expected;
    else
      dl_reference_configuration[f] := (dl_reference_configuration[f] + 1) % CONFIGURATIONS;
      dl_configuration[f] := dl_reference_configuration[f];
    end;
  end;
  dl_stage_1 := landing;
end;

ruleset f: flow_t; kind: dl_kind_t do
  rule "downlink clock with request"
    CHECK_DOWNLINK & dl_requests_left > 0
  ==>
  begin
    dl_requests_left := dl_requests_left - 1;
    downlink_edge(true, kind, f);
  end;
end;

rule "downlink clock"
  CHECK_DOWNLINK
  & (dl_stage_1.valid | dl_stage_2.valid | dl_stage_3.valid | dl_stage_4.valid
     | dl_write_back_1.valid | dl_write_back_2.valid | dl_requests_left > 0)
==>
begin
  downlink_edge(false, DESCRIPTOR, 0);
end;

startstate "after the sweep"
begin
  clear in_flight;
  clear next_index;
  base[0] := PEER_BASE;
  base[1] := 0;
  losses_left := LOSSES;
  clear live;
  events_left := EVENTS;
  uplink_sweep();
  if !CHECK_UPLINK then
    losses_left := 0;
    events_left := 0;
  end;
  clear dl_live;
  clear dl_configuration;
  clear dl_stage_1;
  clear dl_stage_2;
  clear dl_stage_3;
  clear dl_stage_4;
  clear dl_write_back_1;
  clear dl_write_back_2;
  clear dl_reference;
  clear dl_reference_configuration;
  dl_requests_left := DL_REQUESTS;
end;

-- ownership
invariant "a context belongs to one flow"
  forall c: context_t do
    contexts[c].busy ->
      (owns_context(contexts[c].owner)
       & context_of(contexts[c].owner) = c)
  end
  & forall f: flow_t do
    owns_context(f) ->
      (contexts[context_of(f)].busy
       & contexts[context_of(f)].owner = f)
  end;

invariant "a held descriptor lies inside its flow's window"
  forall c: context_t do
    forall i: slot_t do
      contexts[c].held[i] ->
        (contexts[c].busy
         & distance(sequence(contexts[c].owner, contexts[c].held_index[i]),
                    expected_of(contexts[c].owner)) <= window())
    end
  end;

invariant "an expected descriptor that is held has a drain step coming"
  forall f: flow_t do
    (owns_context(f)
     & contexts[context_of(f)].held[expected_of(f) % SLOTS])
    -> (contexts[context_of(f)].outstanding > 0
        | stage_3.valid | stage_2.valid | stage_1.valid)
  end;

-- cases the checks must reach
function window_edge_during_drain(): boolean;
var row: flow_row_t;
begin
  if !stage_3.valid | stage_3.kind != ARRIVAL | stage_3.replayed then
    return false;
  end;
  row := newest_row(stage_3.flow, stage_3.data);
  return row.has_context
       & contexts[row.context].held[row.expected % SLOTS]
       & distance(sequence(stage_3.flow, stage_3.index), row.expected) = SLOTS;
end;

-- only the synchronized uplink run is large enough to reach them
function covering(): boolean;
begin
  return CHECK_UPLINK & START_SYNCHRONIZED & SENDS >= 6;
end;

cover "arrival 4 ahead of the bypassed expected number during a drain"
  !covering() | window_edge_during_drain();

cover "replay buffer full"
  !covering() | replay_count = REPLAY;

cover "parked arrival replayed"
  !covering() | (stage_3.valid & stage_3.replayed);

-- queues drain
liveness "every descriptor leaves"
  !CHECK_UPLINK | uplink_drained();

rule "downlink idle"
  CHECK_DOWNLINK & dl_requests_left = 0
  & !(dl_stage_1.valid | dl_stage_2.valid | dl_stage_3.valid | dl_stage_4.valid
      | dl_write_back_1.valid | dl_write_back_2.valid)
==>
begin
end;
