const
  LINE_COUNT: 3;                    -- three lines, all in one set
  WAY_COUNT: 2;
  DWORD_COUNT: 1;                   -- mask 1 writes part of the line, 3 all of it
  STAGE_DEPTH: 2;                   -- miss-table entries, staging entries, line-in credits
  LINE_OUT_CREDITS: 2;
  REPLAY_DEPTH: 2;
  STORE_SETS: 2;
  WAIT_DEPTH: 2;                    -- operations and holes waiting for C
  OUTSTANDING_LIMIT: 2;             -- requests accepted and not yet performed

  -- Rule switches. Every one is false in the checked model. Setting one
  -- restores a rule that the model showed to be wrong.
  HOLD_STORE_AT_C: false;           -- a store behind a waiting load is held at C
  CREDIT_PER_FREED_ENTRY: false;    -- line_in_credit when a staging entry is freed
  STORE_OPS_AFTER_FIRST_BEAT: false; -- store operations enter C after beat 0
  SET_FREED_ON_PARK: false;         -- a parked store gives up its store set
  DIRTY_AT_D: false;                -- a store hit sets the dirty bit at D, not at T1
  REPLAY_MATCH_QUEUE_ONLY: false;   -- T1 ignores replayed operations still before T1
  REPLAY_IGNORES_QUEUE: false;      -- a replayed operation at T1 ignores the replay queue

type
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(WAY_COUNT);
  entry_t: scalarset(STAGE_DEPTH);
  set_t: scalarset(STORE_SETS);
  dword_t: 0..DWORD_COUNT-1;
  value_t: 0..1;
  mask_t: 1..3;
  line_data_t: array [dword_t] of value_t;
  dword_flags_t: array [dword_t] of boolean;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_count_t: 0..REPLAY_DEPTH;
  wait_index_t: 0..WAIT_DEPTH-1;
  wait_count_t: 0..WAIT_DEPTH;
  out_count_t: 0..LINE_OUT_CREDITS;
  in_count_t: 0..STAGE_DEPTH+1;     -- one above the depth, so that an extra credit is caught

  op_kind_t: enum { EMPTY, LOAD, STORE, STAGE };
  action_t: enum { HIT, MERGE, ALLOCATE };

  op_t: record
    kind: op_kind_t;
    line: line_t;                    -- LOAD, STORE
    expect: line_data_t;             -- LOAD: the value at its acceptance
    mask: mask_t;                    -- STORE
    store_set: set_t;                -- STORE
    entry: entry_t;                  -- STAGE, and MERGE or ALLOCATE after T1
    replayed: boolean;               -- LOAD, STORE: came from the replay queue
    action: action_t;                -- after T1
    way: way_t;                      -- after T1
    evict: boolean;                  -- ALLOCATE: read the victim for an evict
    victim_line: line_t;             -- ALLOCATE with evict
    fill: boolean;                   -- ALLOCATE: send a fill request
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: line_data_t;
  end;

  -- ISSUED: the STAGE hole is before T1. CLOSING: past T1, before D.
  entry_phase_t: enum { FREE, WAIT_FILL, FILLED, ISSUED, CLOSING };

  entry_state_t: record
    phase: entry_phase_t;
    line: line_t;
    way: way_t;
    data: line_data_t;
    written: dword_flags_t;
  end;

  store_set_state_t: record
    busy: boolean;
    data: line_data_t;
    complete: boolean;               -- the last beat has arrived
  end;

  open_store_t: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    store_set: set_t;
  end;

  message_kind_t: enum { EVICT, FILL_REQUEST };

  message_t: record
    kind: message_kind_t;
    line: line_t;
    id: entry_t;
    data: line_data_t;
  end;

  response_t: record
    valid: boolean;
    data: line_data_t;
  end;


var
  -- PIPELINE
  waiting: array [wait_index_t] of op_t;
  waiting_count: wait_count_t;
  stage_c: op_t;
  stage_t0: op_t;
  stage_t1: op_t;
  stage_x: op_t;
  stage_d: op_t;
  open_store: open_store_t;
  outstanding: 0..OUTSTANDING_LIMIT;

  -- TABLES
  ways: array [way_t] of way_state_t;
  entries: array [entry_t] of entry_state_t;
  replay_queue: array [replay_index_t] of op_t;
  replay_count: replay_count_t;
  store_sets: array [set_t] of store_set_state_t;
  line_out_credits: out_count_t;

  -- L1
  responses: array [entry_t] of response_t;
  line_in: message_t;                -- fill on the wire, taken at the next edge
  line_in_valid: boolean;
  line_in_credits: in_count_t;
  memory: array [line_t] of line_data_t;

  -- REFERENCE
  latest: array [line_t] of line_data_t;

-- HELPERS

-- The store data comes with the last beat. A store of part of the line
-- leaves the rest to the fill, which here is a dword the model does not
-- track.
function writes_dword(mask: mask_t; d: dword_t): boolean;
begin
  return mask != 2;
end;

function parkable(o: op_t): boolean;
begin
  return o.kind = LOAD | o.kind = STORE;
end;

function matching_entry(l: line_t): boolean;
begin
  return exists i: entry_t do
    (entries[i].phase = WAIT_FILL | entries[i].phase = FILLED | entries[i].phase = ISSUED)
    & entries[i].line = l
  end;
end;

-- The line's STAGE has not yet been taken towards C.
function line_pending(l: line_t): boolean;
begin
  return exists i: entry_t do
    (entries[i].phase = WAIT_FILL | entries[i].phase = FILLED) & entries[i].line = l
  end;
end;

function line_staging(l: line_t): boolean;
begin
  return exists i: entry_t do
    (entries[i].phase = ISSUED | entries[i].phase = CLOSING) & entries[i].line = l
  end;
end;

function way_masked(w: way_t): boolean;
begin
  return exists i: entry_t do
    (entries[i].phase = WAIT_FILL | entries[i].phase = FILLED | entries[i].phase = ISSUED)
    & entries[i].way = w
  end;
end;

function is_hit(l: line_t): boolean;
begin
  return exists w: way_t do
    ways[w].valid & !way_masked(w) & ways[w].line = l
  end;
end;

-- Replayed operations that are older than the one at T1 but behind it.
function replayed_before_t1(l: line_t): boolean;
begin
  return (exists k: wait_index_t do
            k < waiting_count & parkable(waiting[k]) & waiting[k].replayed & waiting[k].line = l
          end)
       | (parkable(stage_c) & stage_c.replayed & stage_c.line = l)
       | (parkable(stage_t0) & stage_t0.replayed & stage_t0.line = l);
end;

function queued_for_line(l: line_t): boolean;
begin
  return exists k: replay_index_t do k < replay_count & replay_queue[k].line = l end;
end;

-- Replayed operations that parked again stand at the head of the queue. They were launched
-- ahead of every replayed operation still before T1, so they are older.
function requeued_for_line(l: line_t): boolean;
begin
  return exists k: replay_index_t do
    k < replay_count & replay_queue[k].replayed & replay_queue[k].line = l
  end;
end;

function load_waits_for_line(l: line_t): boolean;
begin
  return exists k: replay_index_t do
    k < replay_count & replay_queue[k].kind = LOAD & replay_queue[k].line = l
  end;
end;

-- A way just filled keeps its line until the operations waiting for it
-- have replayed.
function way_protected(w: way_t): boolean;
begin
  return ways[w].valid
       & (queued_for_line(ways[w].line) | replayed_before_t1(ways[w].line)
          | (parkable(stage_t1) & stage_t1.replayed & stage_t1.line = ways[w].line));
end;

function way_free_for_victim(w: way_t): boolean;
begin
  return !way_masked(w) & !way_protected(w);
end;

function victim_choice_open(): boolean;
begin
  return parkable(stage_t1) & forall w: way_t do way_free_for_victim(w) end;
end;

function parkable_in_flight(): 0..WAIT_DEPTH+3;
var count: 0..WAIT_DEPTH+3;
begin
  count := 0;
  for k: wait_index_t do
    if k < waiting_count & parkable(waiting[k]) then count := count + 1; end;
  end;
  if parkable(stage_c) then count := count + 1; end;
  if parkable(stage_t0) then count := count + 1; end;
  if parkable(stage_t1) then count := count + 1; end;
  return count;
end;

function store_pending(l: line_t): boolean;
begin
  return (open_store.valid & open_store.line = l)
       | (exists k: wait_index_t do k < waiting_count & waiting[k].kind = STORE & waiting[k].line = l end)
       | (stage_c.kind = STORE & stage_c.line = l)
       | (stage_t0.kind = STORE & stage_t0.line = l)
       | (stage_t1.kind = STORE & stage_t1.line = l)
       | (stage_x.kind = STORE & stage_x.line = l)
       | (stage_d.kind = STORE & stage_d.line = l)
       | (exists k: replay_index_t do
            k < replay_count & replay_queue[k].kind = STORE & replay_queue[k].line = l
          end);
end;

function evict_pending(l: line_t): boolean;
begin
  return (parkable(stage_x) & stage_x.action = ALLOCATE & stage_x.evict & stage_x.victim_line = l)
       | (parkable(stage_d) & stage_d.action = ALLOCATE & stage_d.evict & stage_d.victim_line = l)
;
end;

function block_owns(l: line_t): boolean;
begin
  return store_pending(l)
       | evict_pending(l)
       | (exists w: way_t do ways[w].valid & ways[w].dirty & ways[w].line = l end)
       | (exists i: entry_t do
            entries[i].phase != FREE & entries[i].line = l
            & (exists d: dword_t do entries[i].written[d] end)
          end);
end;

function empty_op(): op_t;
var o: op_t;
begin
  undefine o;
  o.kind := EMPTY;
  return o;
end;

-- The head of the replay queue is launched once the STAGE of its line has been taken and it
-- can hit or find a free entry. Operations of one line may follow each other in consecutive
-- cycles.
function replay_ready(): boolean;
begin
  return replay_count > 0
       & !line_pending(replay_queue[0].line)
       & (is_hit(replay_queue[0].line) | line_staging(replay_queue[0].line)
          | exists i: entry_t do entries[i].phase = FREE end);
end;

function hole_wanted(): boolean;
begin
  return (exists i: entry_t do entries[i].phase = FILLED end) | replay_ready();
end;

-- iss_ready for a request that brings the given number of operations.
function issue_ready(new_ops: 0..1): boolean;
begin
  return !hole_wanted()
       & waiting_count + new_ops <= WAIT_DEPTH
       & replay_count + parkable_in_flight() + new_ops <= REPLAY_DEPTH;
end;

procedure push_waiting(o: op_t);
begin
  assert waiting_count < WAIT_DEPTH "wait queue overflow";
  waiting[waiting_count] := o;
  waiting_count := waiting_count + 1;
end;

procedure park(o: op_t);
var p: op_t;
var place: replay_count_t;
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  p := o;
  undefine p.action;
  undefine p.way;
  undefine p.evict;
  undefine p.victim_line;
  undefine p.fill;
  undefine p.entry;
  if SET_FREED_ON_PARK & p.kind = STORE then
    undefine store_sets[p.store_set];
    store_sets[p.store_set].busy := false;
  end;
  -- A replayed operation that parks again goes back in front of every operation that has not
  -- been replayed, behind those that parked again before it, so that the queue stays in age
  -- order.
  if o.replayed then
    place := 0;
    for k: replay_index_t do
      if k < replay_count & replay_queue[k].replayed then
        place := k + 1;
      end;
    end;
    for k: replay_index_t do
      if REPLAY_DEPTH - 1 - k > place & REPLAY_DEPTH - 1 - k <= replay_count then
        replay_queue[REPLAY_DEPTH - 1 - k] := replay_queue[REPLAY_DEPTH - 2 - k];
      end;
    end;
    replay_queue[place] := p;
  else
    replay_queue[replay_count] := p;
  end;
  replay_count := replay_count + 1;
end;

-- The L1 takes each message as it is sent and returns its credit at once.
-- Credits are still reserved at T1 and spent at D, so a miss can find
-- none. Buffering and ordering in the L1 are checked in the line-port
-- model.
procedure send(kind: message_kind_t; l: line_t; id: entry_t; data: line_data_t);
begin
  assert line_out_credits < LINE_OUT_CREDITS "line-out message without a credit";
  if kind = EVICT then
    memory[l] := data;
  else
    assert !responses[id].valid "L1 holds two requests with one id";
    responses[id].valid := true;
    responses[id].data := memory[l];
  end;
  line_out_credits := line_out_credits + 1;
end;

procedure free_store_set(s: set_t);
begin
  if !SET_FREED_ON_PARK then
    assert store_sets[s].busy "store set freed twice";
  end;
  undefine store_sets[s];
  store_sets[s].busy := false;
end;

function store_data(o: op_t): line_data_t;
var data: line_data_t;
begin
  for d: dword_t do
    if writes_dword(o.mask, d) then
      assert store_sets[o.store_set].busy "store set reused before its store wrote";
      assert store_sets[o.store_set].complete "store operation read a plane before its beat";
      data[d] := store_sets[o.store_set].data[d];
    else
      data[d] := 0;
    end;
  end;
  return data;
end;

procedure return_line_in_credit();
begin
  assert line_in_credits < STAGE_DEPTH "line-in credit above STAGE_DEPTH";
  line_in_credits := line_in_credits + 1;
end;

-- STAGE D: DATA ARRAY, STAGING, LINE-OUT

procedure stage_d_work();
var o: op_t;
var data: line_data_t;
begin
  o := stage_d;
  if o.kind = STAGE then
    assert entries[o.entry].phase = CLOSING "STAGE write of an entry that is not closing";
    ways[entries[o.entry].way].data := entries[o.entry].data;
    undefine entries[o.entry];
    entries[o.entry].phase := FREE;
    if CREDIT_PER_FREED_ENTRY then
      return_line_in_credit();
    end;
  elsif o.kind = LOAD then
    if o.action = HIT then
      assert ways[o.way].valid & ways[o.way].line = o.line "load read a way holding another line";
      assert ways[o.way].data = o.expect "load returns a value other than the last store before it";
      outstanding := outstanding - 1;
    else
      -- ALLOCATE for a load: the load itself waits in the replay queue.
      if o.evict then
        send(EVICT, o.victim_line, o.entry, ways[o.way].data);
      end;
      for d: dword_t do
        entries[o.entry].written[d] := false;
      end;
      send(FILL_REQUEST, o.line, o.entry, ways[o.way].data);
    end;
  elsif o.kind = STORE then
    data := store_data(o);
    if o.action = HIT then
      assert ways[o.way].valid & ways[o.way].line = o.line "store wrote a way holding another line";
      for d: dword_t do
        if writes_dword(o.mask, d) then
          ways[o.way].data[d] := data[d];
        end;
      end;
      if DIRTY_AT_D then
        ways[o.way].dirty := true;
      end;
    elsif o.action = MERGE then
      assert entries[o.entry].phase != FREE & entries[o.entry].line = o.line "merge into a freed entry";
      for d: dword_t do
        if writes_dword(o.mask, d) then
          entries[o.entry].data[d] := data[d];
          entries[o.entry].written[d] := true;
        end;
      end;
    else
      if o.evict then
        send(EVICT, o.victim_line, o.entry, ways[o.way].data);
      end;
      for d: dword_t do
        entries[o.entry].written[d] := writes_dword(o.mask, d);
        entries[o.entry].data[d] := data[d];
      end;
      if o.fill then
        send(FILL_REQUEST, o.line, o.entry, data);
      else
        entries[o.entry].phase := FILLED;
      end;
    end;
    free_store_set(o.store_set);
    outstanding := outstanding - 1;
  end;
end;

-- STAGE T1: COMPARE, MISS TABLE, REPLAY MATCH

function t1_decision(prefer_last: boolean): op_t;
var o: op_t;
var older_queued: boolean;
var chosen: boolean;
var needed: 0..2;
begin
  o := stage_t1;
  if o.kind = STAGE then
    entries[o.entry].phase := CLOSING;
    return o;
  end;
  if o.kind = EMPTY then
    return o;
  end;

  -- A new operation is younger than everything queued or replayed. A replayed operation is
  -- older than every operation behind it, and younger only than those of the queue that were
  -- replayed ahead of it and parked again.
  if o.replayed then
    older_queued := !REPLAY_IGNORES_QUEUE & requeued_for_line(o.line);
  else
    older_queued := queued_for_line(o.line);
    if !REPLAY_MATCH_QUEUE_ONLY then
      older_queued := older_queued | replayed_before_t1(o.line);
    end;
  end;

  if older_queued | (o.kind = LOAD & matching_entry(o.line)) then
    park(o);
    return empty_op();
  end;

  if o.kind = STORE & matching_entry(o.line) then
    for i: entry_t do
      if (entries[i].phase = WAIT_FILL | entries[i].phase = FILLED | entries[i].phase = ISSUED)
         & entries[i].line = o.line then
        o.entry := i;
      end;
    end;
    o.action := MERGE;
    return o;
  end;

  for w: way_t do
    if ways[w].valid & !way_masked(w) & ways[w].line = o.line then
      o.action := HIT;
      o.way := w;
      if o.kind = STORE & !DIRTY_AT_D then
        ways[w].dirty := true;
      end;
      return o;
    end;
  end;

  -- Miss: a free entry, a victim way and line-out credits for the evict
  -- and the fill request, or the operation parks.
  chosen := false;
  for w: way_t do
    if way_free_for_victim(w) & (!chosen | prefer_last) then
      o.way := w;
      chosen := true;
    end;
  end;
  if o.kind = LOAD then
    o.fill := true;
  else
    o.fill := o.mask != 3;
  end;
  if chosen then
    o.evict := ways[o.way].valid & ways[o.way].dirty;
    needed := (o.evict ? 1 : 0) + (o.fill ? 1 : 0);
    chosen := line_out_credits >= needed;
  end;
  if !chosen | !(exists i: entry_t do entries[i].phase = FREE end) then
    park(o);
    return empty_op();
  end;

  for i: entry_t do
    if entries[i].phase = FREE then
      o.entry := i;
    end;
  end;
  undefine entries[o.entry];
  entries[o.entry].phase := WAIT_FILL;
  entries[o.entry].line := o.line;
  entries[o.entry].way := o.way;
  for d: dword_t do
    entries[o.entry].written[d] := false;
  end;
  if o.evict then
    o.victim_line := ways[o.way].line;
    ways[o.way].dirty := false;
  end;
  line_out_credits := line_out_credits - needed;
  o.action := ALLOCATE;
  if o.kind = LOAD then
    park(o);
  end;
  return o;
end;

-- STAGE C: THE STORE HOLD OF THE ORIGINAL RULE

function c_holds(): boolean;
begin
  return HOLD_STORE_AT_C & stage_c.kind = STORE & !stage_c.replayed
       & matching_entry(stage_c.line) & load_waits_for_line(stage_c.line);
end;

-- ONE CLOCK EDGE

procedure clock_edge(prefer_last: boolean; var found: boolean);
var o: op_t;
var hold: boolean;
begin
  found := false;
  -- line_in taken at this edge
  if line_in_valid then
    assert entries[line_in.id].phase = WAIT_FILL "fill for an entry with no open request";
    for d: dword_t do
      if !entries[line_in.id].written[d] then
        entries[line_in.id].data[d] := line_in.data[d];
      end;
    end;
    entries[line_in.id].phase := FILLED;
    line_in_valid := false;
    undefine line_in;
    if !CREDIT_PER_FREED_ENTRY then
      return_line_in_credit();
    end;
  end;

  stage_d_work();
  stage_d := stage_x;
  stage_x := t1_decision(prefer_last);

  -- T0: a STAGE writes the tag, valid and dirty bits
  if stage_t0.kind = STAGE then
    ways[entries[stage_t0.entry].way].valid := true;
    ways[entries[stage_t0.entry].way].line := entries[stage_t0.entry].line;
    ways[entries[stage_t0.entry].way].dirty :=
      exists d: dword_t do entries[stage_t0.entry].written[d] end;
  end;

  hold := c_holds();
  if hold then
    assert !(exists k: wait_index_t do k < waiting_count & waiting[k].kind = LOAD end)
      "accepted load stalled before C";
    stage_t1 := stage_t0;
    stage_t0 := empty_op();
  else
    stage_t1 := stage_t0;
    stage_t0 := stage_c;
    if waiting_count > 0 then
      stage_c := waiting[0];
      for k: wait_index_t do
        if k + 1 < waiting_count then
          waiting[k] := waiting[k + 1];
        end;
      end;
      waiting_count := waiting_count - 1;
      undefine waiting[waiting_count];
      waiting[waiting_count].kind := EMPTY;
    else
      stage_c := empty_op();
    end;
  end;

  -- FRONT END: one hole or one request a cycle
  for i: entry_t do
    if !found & entries[i].phase = FILLED & waiting_count < WAIT_DEPTH then
      undefine o;
      o.kind := STAGE;
      o.entry := i;
      entries[i].phase := ISSUED;
      push_waiting(o);
      found := true;
    end;
  end;
  if !found & waiting_count < WAIT_DEPTH & replay_ready() then
    o := replay_queue[0];
    o.replayed := true;
    for k: replay_index_t do
      if k + 1 < replay_count then
        replay_queue[k] := replay_queue[k + 1];
      end;
    end;
    replay_count := replay_count - 1;
    undefine replay_queue[replay_count];
    replay_queue[replay_count].kind := EMPTY;
    push_waiting(o);
    found := true;
  end;
end;

-- REQUESTS, taken in a cycle with no hole

procedure accept_load(l: line_t);
var o: op_t;
begin
  undefine o;
  o.kind := LOAD;
  o.line := l;
  o.expect := latest[l];
  o.replayed := false;
  push_waiting(o);
  outstanding := outstanding + 1;
end;

procedure accept_store_beat_0(l: line_t; mask: mask_t);
var o: op_t;
var s: set_t;
var found: boolean;
begin
  found := false;
  for t: set_t do
    if !found & !store_sets[t].busy then
      s := t;
      found := true;
    end;
  end;
  store_sets[s].busy := true;
  store_sets[s].complete := false;
  open_store.valid := true;
  open_store.line := l;
  open_store.mask := mask;
  open_store.store_set := s;
  outstanding := outstanding + 1;
  if STORE_OPS_AFTER_FIRST_BEAT then
    undefine o;
    o.kind := STORE;
    o.line := l;
    o.mask := mask;
    o.store_set := s;
    o.replayed := false;
    push_waiting(o);
  end;
end;

procedure accept_store_beat_1(value: value_t);
var o: op_t;
var s: set_t;
begin
  s := open_store.store_set;
  store_sets[s].complete := true;
  store_sets[s].data[0] := value;
  for d: dword_t do
    if writes_dword(open_store.mask, d) then
      latest[open_store.line][d] := store_sets[s].data[d];
    end;
  end;
  if !STORE_OPS_AFTER_FIRST_BEAT then
    undefine o;
    o.kind := STORE;
    o.line := open_store.line;
    o.mask := open_store.mask;
    o.store_set := s;
    o.replayed := false;
    push_waiting(o);
  end;
  undefine open_store;
  open_store.valid := false;
end;

startstate
begin
  for k: wait_index_t do
    waiting[k] := empty_op();
  end;
  waiting_count := 0;
  stage_c := empty_op();
  stage_t0 := empty_op();
  stage_t1 := empty_op();
  stage_x := empty_op();
  stage_d := empty_op();
  undefine open_store;
  open_store.valid := false;
  outstanding := 0;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for i: entry_t do
    undefine entries[i];
    entries[i].phase := FREE;
    undefine responses[i];
    responses[i].valid := false;
  end;
  for k: replay_index_t do
    replay_queue[k] := empty_op();
  end;
  replay_count := 0;
  for s: set_t do
    undefine store_sets[s];
    store_sets[s].busy := false;
  end;
  line_out_credits := LINE_OUT_CREDITS;
  undefine line_in;
  line_in_valid := false;
  line_in_credits := STAGE_DEPTH;
  for l: line_t do
    for d: dword_t do
      memory[l][d] := 0;
      latest[l][d] := 0;
    end;
  end;
end;

-- CLOCK WITH EACH ISSUE INPUT

-- With two ways, the first and the last free way are every victim that the
-- rules allow. The second choice is only offered when T1 holds an operation
-- and both ways are free, because otherwise it repeats the first.
ruleset prefer_last: boolean do
  rule "clock, no request"
    !prefer_last | victim_choice_open()
  ==>
  var hole: boolean;
  begin
    clock_edge(prefer_last, hole);
  end;

  ruleset l: line_t do
    rule "clock, load"
      (!prefer_last | victim_choice_open())
      & !open_store.valid & outstanding < OUTSTANDING_LIMIT & issue_ready(1)
    ==>
    var hole: boolean;
    begin
      clock_edge(prefer_last, hole);
      if !hole & waiting_count < WAIT_DEPTH then
        accept_load(l);
      end;
    end;
  end;

  ruleset l: line_t; mask: mask_t do
    rule "clock, store beat 0"
      (!prefer_last | victim_choice_open())
      & !open_store.valid & outstanding < OUTSTANDING_LIMIT
      & mask != 2
      & (exists s: set_t do !store_sets[s].busy end)
      & issue_ready(STORE_OPS_AFTER_FIRST_BEAT ? 1 : 0)
    ==>
    var hole: boolean;
    begin
      clock_edge(prefer_last, hole);
      if !hole & (waiting_count < WAIT_DEPTH | !STORE_OPS_AFTER_FIRST_BEAT) then
        accept_store_beat_0(l, mask);
      end;
    end;
  end;

  ruleset value: value_t do
    rule "clock, store beat 1"
      (!prefer_last | victim_choice_open())
      & open_store.valid
      & issue_ready(STORE_OPS_AFTER_FIRST_BEAT ? 0 : 1)
    ==>
    var hole: boolean;
    begin
      clock_edge(prefer_last, hole);
      if !hole & (waiting_count < WAIT_DEPTH | STORE_OPS_AFTER_FIRST_BEAT) then
        accept_store_beat_1(value);
      end;
    end;
  end;
end;

-- L1

ruleset i: entry_t do
  rule "L1 sends a fill"
    responses[i].valid & !line_in_valid & line_in_credits > 0
  ==>
  begin
    undefine line_in;
    line_in.kind := FILL_REQUEST;
    line_in.id := i;
    line_in.data := responses[i].data;
    line_in_valid := true;
    undefine responses[i];
    responses[i].valid := false;
    line_in_credits := line_in_credits - 1;
  end;
end;


-- CHECKS

invariant "L1 holds the last value of every line the block does not own"
  forall l: line_t do
    block_owns(l) | memory[l] = latest[l]
  end;

invariant "cached copy is the last value"
  forall w: way_t do
    !ways[w].valid | way_masked(w) | store_pending(ways[w].line)
    | (exists i: entry_t do entries[i].phase = CLOSING & entries[i].way = w end)
    | ways[w].data = latest[ways[w].line]
  end;

invariant "one copy of a line"
  forall l: line_t do
    !(matching_entry(l) & is_hit(l))
  end;
