const
  LINE_COUNT: 3;                    -- three lines, all in one set
  WAY_COUNT: 2;
  STAGE_DEPTH: 2;                   -- miss-table entries and line-in credits
  LINE_OUT_CREDITS: 2;              -- the L1's request buffer depth

  -- Rule switches. Every one is false in the checked model. Setting one
  -- restores a rule that the model showed to be wrong.
  CREDIT_PER_FREED_ENTRY: false;    -- line_in_credit when a staging entry is freed
  L1_KEEPS_OLD_RESPONSES: false;    -- the L1 answers requests made before a core reset

type
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(WAY_COUNT);
  entry_t: scalarset(STAGE_DEPTH);
  slot_t: 0..LINE_OUT_CREDITS-1;
  out_count_t: 0..LINE_OUT_CREDITS;
  in_count_t: 0..STAGE_DEPTH+1;     -- one above the depth, so that an extra credit is caught

  -- Every copy of a line keeps only whether it equals the last value
  -- written to that line, which is all the checks compare.
  way_state_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    current: boolean;
  end;

  entry_phase_t: enum { FREE, WAIT_FILL, FILLED };

  entry_state_t: record
    phase: entry_phase_t;
    line: line_t;
    way: way_t;
    written: boolean;                -- a store wrote the staging entry
    current: boolean;
  end;

  message_kind_t: enum { EVICT, FILL_REQUEST };

  message_t: record
    kind: message_kind_t;
    line: line_t;
    id: entry_t;                     -- fill requests only
    current: boolean;                -- evicts only
  end;

  response_t: record
    valid: boolean;
    line: line_t;
    current: boolean;
  end;

var
  -- BLOCK
  ways: array [way_t] of way_state_t;
  entries: array [entry_t] of entry_state_t;
  line_out_credits: out_count_t;
  fill_id_error: boolean;

  -- L1
  request_buffer: array [slot_t] of message_t;
  request_count: out_count_t;
  responses: array [entry_t] of response_t;
  line_in_credits: in_count_t;
  memory_current: array [line_t] of boolean;
  stray_fill_sent: boolean;

  -- CREDIT PULSES IN FLIGHT
  line_out_credit_pulses: out_count_t;
  line_in_credit_pulses: in_count_t;

-- HELPERS

function way_masked(w: way_t): boolean;
begin
  return exists i: entry_t do
    entries[i].phase != FREE & entries[i].way = w
  end;
end;

function is_hit(l: line_t): boolean;
begin
  return exists w: way_t do
    ways[w].valid & !way_masked(w) & ways[w].line = l
  end;
end;

function open_entry(l: line_t): boolean;
begin
  return exists i: entry_t do
    entries[i].phase != FREE & entries[i].line = l
  end;
end;

function evict_queued(l: line_t): boolean;
begin
  return exists s: slot_t do
    s < request_count & request_buffer[s].kind = EVICT & request_buffer[s].line = l
  end;
end;

function block_owns(l: line_t): boolean;
begin
  return (exists w: way_t do ways[w].valid & ways[w].dirty & ways[w].line = l end)
       | evict_queued(l)
       | (exists i: entry_t do
            entries[i].phase != FREE & entries[i].line = l & entries[i].written
          end);
end;

-- A store makes the written copy the only current one.
procedure make_stale(l: line_t);
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = l then
      ways[w].current := false;
    end;
  end;
  for i: entry_t do
    if entries[i].phase != FREE & entries[i].line = l then
      entries[i].current := false;
    end;
  end;
  for s: slot_t do
    if s < request_count & request_buffer[s].kind = EVICT & request_buffer[s].line = l then
      request_buffer[s].current := false;
    end;
  end;
  for i: entry_t do
    if responses[i].valid & responses[i].line = l then
      responses[i].current := false;
    end;
  end;
  memory_current[l] := false;
end;

procedure send(kind: message_kind_t; l: line_t; id: entry_t; current: boolean);
begin
  assert request_count < LINE_OUT_CREDITS "request buffer overflow";
  undefine request_buffer[request_count];
  request_buffer[request_count].kind := kind;
  request_buffer[request_count].line := l;
  if kind = FILL_REQUEST then
    request_buffer[request_count].id := id;
  else
    request_buffer[request_count].current := current;
  end;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for s: slot_t do
    if s + 1 < request_count then
      request_buffer[s] := request_buffer[s + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_buffer[request_count];
end;

procedure return_line_in_credit();
begin
  line_in_credit_pulses := line_in_credit_pulses + 1;
end;

procedure clear_response(i: entry_t);
begin
  undefine responses[i];
  responses[i].valid := false;
end;

procedure reset_core();
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for i: entry_t do
    undefine entries[i];
    entries[i].phase := FREE;
  end;
  line_out_credits := LINE_OUT_CREDITS;
  line_in_credits := STAGE_DEPTH;
  line_out_credit_pulses := 0;
  line_in_credit_pulses := 0;
  fill_id_error := false;
  for s: slot_t do
    undefine request_buffer[s];
  end;
  request_count := 0;
  if L1_KEEPS_OLD_RESPONSES then
    for i: entry_t do
      if responses[i].valid then
        responses[i].current := false;
      end;
    end;
  else
    for i: entry_t do
      clear_response(i);
    end;
  end;
end;

startstate
begin
  for i: entry_t do
    clear_response(i);
  end;
  reset_core();
  for l: line_t do
    memory_current[l] := true;
  end;
  stray_fill_sent := false;
end;

-- BLOCK

ruleset l: line_t do
  rule "store hit"
    is_hit(l)
  ==>
  begin
    make_stale(l);
    for w: way_t do
      if ways[w].valid & !way_masked(w) & ways[w].line = l then
        ways[w].dirty := true;
        ways[w].current := true;
      end;
    end;
  end;
end;

-- A miss takes a free entry and a victim way with no allocation in flight,
-- and sends the victim's evict ahead of its own fill request. Kinds: 0 a
-- load, 1 a store of part of the line, 2 a store of the whole line, which
-- needs no fill.
ruleset l: line_t; i: entry_t; w: way_t; kind: 0..2 do
  rule "miss"
    !is_hit(l) & !open_entry(l)
    & entries[i].phase = FREE & !way_masked(w)
    & line_out_credits >= (ways[w].valid & ways[w].dirty ? 1 : 0) + (kind = 2 ? 0 : 1)
  ==>
  begin
    if ways[w].valid & ways[w].dirty then
      line_out_credits := line_out_credits - 1;
      send(EVICT, ways[w].line, i, ways[w].current);
      ways[w].dirty := false;
    end;

    if kind != 0 then
      make_stale(l);
    end;
    undefine entries[i];
    entries[i].line := l;
    entries[i].way := w;
    entries[i].written := kind != 0;
    entries[i].current := kind != 0;

    if kind != 2 then
      line_out_credits := line_out_credits - 1;
      send(FILL_REQUEST, l, i, false);
      entries[i].phase := WAIT_FILL;
    else
      entries[i].phase := FILLED;
    end;
  end;
end;

-- A partial store to a line with an open entry merges into its staging
-- entry, and the fill will not overwrite the stored dwords. With one
-- dword per line here, a merged entry is complete and the fill only
-- completes the handshake.
ruleset i: entry_t do
  rule "store merge"
    entries[i].phase != FREE
  ==>
  begin
    make_stale(entries[i].line);
    entries[i].written := true;
    entries[i].current := true;
  end;
end;

-- The staging entry is written to its way together with the tag.
ruleset i: entry_t do
  rule "stage write"
    entries[i].phase = FILLED
  ==>
  var w: way_t;
  begin
    w := entries[i].way;
    assert entries[i].current "staged line differs from the last stores";
    ways[w].valid := true;
    ways[w].line := entries[i].line;
    ways[w].dirty := entries[i].written;
    ways[w].current := true;
    undefine entries[i];
    entries[i].phase := FREE;
    if CREDIT_PER_FREED_ENTRY then
      return_line_in_credit();
    end;
  end;
end;

-- L1

rule "L1 takes a request"
  request_count > 0
==>
var head: message_t;
begin
  head := request_buffer[0];
  pop_request();
  if head.kind = EVICT then
    memory_current[head.line] := head.current;
  else
    assert !evict_queued(head.line) "fill request overtook an evict of its line";
    assert !responses[head.id].valid "L1 holds two requests with one id";
    responses[head.id].valid := true;
    responses[head.id].line := head.line;
    responses[head.id].current := memory_current[head.line];
  end;
  line_out_credit_pulses := line_out_credit_pulses + 1;
end;

-- The block takes every line_in transfer in the cycle it arrives. A fill
-- for an entry with no open request is dropped and flagged, and still
-- credited.
ruleset i: entry_t do
  rule "L1 sends a fill"
    responses[i].valid & line_in_credits > 0
  ==>
  var fill: response_t;
  begin
    fill := responses[i];
    clear_response(i);
    line_in_credits := line_in_credits - 1;

    if entries[i].phase = WAIT_FILL then
      assert entries[i].line = fill.line "fill data for another line";
      if !entries[i].written then
        assert fill.current "fill brings a stale line";
        entries[i].current := true;
      end;
      entries[i].phase := FILLED;
      if !CREDIT_PER_FREED_ENTRY then
        return_line_in_credit();
      end;
    else
      fill_id_error := true;
      error "fill for an entry with no open request";
    end;
  end;
end;

-- One misbehaving fill, with an id that has no open request anywhere,
-- exercises the drop path.
ruleset i: entry_t do
  rule "L1 sends a stray fill"
    !stray_fill_sent & line_in_credits > 0
    & entries[i].phase = FREE & !responses[i].valid
  ==>
  begin
    stray_fill_sent := true;
    line_in_credits := line_in_credits - 1;
    fill_id_error := true;
    if !CREDIT_PER_FREED_ENTRY then
      return_line_in_credit();
    end;
  end;
end;

-- CREDIT PULSES

rule "line_out_credit pulse"
  line_out_credit_pulses > 0
==>
begin
  line_out_credit_pulses := line_out_credit_pulses - 1;
  assert line_out_credits < LINE_OUT_CREDITS "line-out credit above the L1 depth";
  line_out_credits := line_out_credits + 1;
end;

rule "line_in_credit pulse"
  line_in_credit_pulses > 0
==>
begin
  line_in_credit_pulses := line_in_credit_pulses - 1;
  assert line_in_credits < STAGE_DEPTH "line-in credit above STAGE_DEPTH";
  line_in_credits := line_in_credits + 1;
end;

-- CORE RESET

-- The block drops its dirty lines. Whether the L1 still writes the evicts
-- it had queued is its own choice, and either way its copy of every line
-- is then the last value by definition.
rule "core reset"
  true
==>
begin
  reset_core();
  for l: line_t do
    memory_current[l] := true;
  end;
end;

-- CHECKS

invariant "line-out credits conserved"
  line_out_credits + request_count + line_out_credit_pulses = LINE_OUT_CREDITS;

invariant "line-in credits within STAGE_DEPTH"
  line_in_credits + line_in_credit_pulses <= STAGE_DEPTH;

invariant "L1 holds the last value of every line the block does not own"
  forall l: line_t do
    block_owns(l) | memory_current[l]
  end;

invariant "cached copy is the last value"
  forall w: way_t do
    !ways[w].valid | way_masked(w) | ways[w].current
  end;

invariant "one copy of a line"
  forall l: line_t do
    !(open_entry(l) & is_hit(l))
    & !(exists w1: way_t do exists w2: way_t do
          w1 != w2 & ways[w1].valid & ways[w2].valid & !way_masked(w1) & !way_masked(w2)
          & ways[w1].line = l & ways[w2].line = l
        end end)
  end;

invariant "fill id error only for a stray fill"
  !fill_id_error | stray_fill_sent;

liveness "every miss completes and every credit returns"
  line_out_credits = LINE_OUT_CREDITS
  & line_in_credits = STAGE_DEPTH
  & (forall i: entry_t do entries[i].phase = FREE & !responses[i].valid end);
