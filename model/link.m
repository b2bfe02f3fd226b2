const
  LINES : 3;          -- lines of one set
  WAYS : 2;
  BUFFERS : 2;        -- line buffers, also the L2 ids in use
  CREDITS : 2;        -- L2_CREDITS
  VALUES : 3;         -- line data is a version number modulo VALUES
  RESETS : 1;

  -- A miss waits while its line is the victim of a write not yet sent.
  VICTIM_ORDER : true;

type
  line_t : scalarset(LINES);
  way_t : scalarset(WAYS);
  buffer_t : scalarset(BUFFERS);
  value_t : 0 .. VALUES - 1;
  credit_t : 0 .. CREDITS;
  access_t : enum { NONE, LOAD, STORE };

  buffer_state_t : enum {
    IDLE,
    EVICT,            -- victim write to send
    EVICT_LAST,       -- first write beat sent
    READ,             -- read request to send
    WAIT_FIRST,       -- read sent, no beat back
    WAIT_LAST,        -- first response beat received
    FILL              -- fill write into the way
  };

  way_entry_t : record
    valid : boolean;
    dirty : boolean;
    line : line_t;
    data : value_t;
  end;

  buffer_entry_t : record
    state : buffer_state_t;
    line : line_t;
    way : way_t;
    victim : line_t;
    victim_data : value_t;
    fill_data : value_t;
  end;

  beat_t : record
    write : boolean;
    last : boolean;
    id : buffer_t;
    line : line_t;
    data : value_t;
  end;

  response_t : record
    beats : 0 .. 2;
    data : value_t;
  end;

var
  -- BANK
  ways : array [way_t] of way_entry_t;
  buffers : array [buffer_t] of buffer_entry_t;
  pending : array [line_t] of access_t;   -- one queued access per line
  credits : credit_t;

  -- LINK AND L2 FAR END
  request_queue : array [0 .. CREDITS - 1] of beat_t;
  request_count : 0 .. CREDITS;
  credit_wire : 0 .. CREDITS;
  write_open : boolean;
  write_first : beat_t;
  responses : array [buffer_t] of response_t;
  memory : array [line_t] of value_t;

  -- REFERENCE
  reference : array [line_t] of value_t;
  resets_left : 0 .. RESETS;

-- FUNCTIONS

function cached(l : line_t) : boolean;
begin
  return exists w : way_t do ways[w].valid & ways[w].line = l end;
end;

function line_held(l : line_t) : boolean;
begin
  return exists b : buffer_t do buffers[b].state != IDLE & buffers[b].line = l end;
end;

function victim_unsent(l : line_t) : boolean;
begin
  return exists b : buffer_t do
    (buffers[b].state = EVICT | buffers[b].state = EVICT_LAST) & buffers[b].victim = l
  end;
end;

function way_held(w : way_t) : boolean;
begin
  return exists b : buffer_t do buffers[b].state != IDLE & buffers[b].way = w end;
end;

-- Victim choice: an invalid way when one is free, else any way no buffer holds.
function victim_allowed(w : way_t) : boolean;
begin
  return !way_held(w) &
    (!ways[w].valid | forall v : way_t do ways[v].valid | way_held(v) end);
end;

function write_in_progress() : boolean;
begin
  return exists b : buffer_t do buffers[b].state = EVICT_LAST end;
end;

function quiescent() : boolean;
begin
  return
    (forall b : buffer_t do buffers[b].state = IDLE & responses[b].beats = 0 end) &
    (forall l : line_t do pending[l] = NONE end) &
    request_count = 0 & credit_wire = 0 & credits = CREDITS & !write_open;
end;

procedure clear_buffer(b : buffer_t);
begin
  buffers[b].state := IDLE;
  undefine buffers[b].line;
  undefine buffers[b].way;
  undefine buffers[b].victim;
  undefine buffers[b].victim_data;
  undefine buffers[b].fill_data;
end;

procedure clear_way(w : way_t);
begin
  ways[w].valid := false;
  ways[w].dirty := false;
  undefine ways[w].line;
  undefine ways[w].data;
end;

procedure send(write : boolean; last : boolean; b : buffer_t; l : line_t; d : value_t);
begin
  assert credits > 0 "beat sent without a credit";
  assert request_count < CREDITS "far end overflow";
  credits := credits - 1;
  request_queue[request_count].write := write;
  request_queue[request_count].last := last;
  request_queue[request_count].id := b;
  request_queue[request_count].line := l;
  if write then
    request_queue[request_count].data := d;
  else
    undefine request_queue[request_count].data;
  end;
  request_count := request_count + 1;
end;

-- Perform one access on a line present in way w.
procedure perform(w : way_t; k : access_t);
var l : line_t;
begin
  l := ways[w].line;
  if k = LOAD then
    assert ways[w].data = reference[l] "load returns stale data";
  else
    reference[l] := (reference[l] + 1) % VALUES;
    ways[w].data := reference[l];
    ways[w].dirty := true;
  end;
end;

procedure reset_all();
begin
  for w : way_t do clear_way(w); end;
  for b : buffer_t do
    clear_buffer(b);
    responses[b].beats := 0;
    undefine responses[b].data;
  end;
  for l : line_t do
    pending[l] := NONE;
    reference[l] := memory[l];
  end;
  credits := CREDITS;
  for i : 0 .. CREDITS - 1 do undefine request_queue[i]; end;
  request_count := 0;
  credit_wire := 0;
  write_open := false;
  undefine write_first;
end;

startstate "reset"
begin
  for l : line_t do memory[l] := 0; end;
  reset_all();
  resets_left := RESETS;
end;

-- CORE ACCESSES

ruleset l : line_t; k : access_t do
  rule "access"
    k != NONE & pending[l] = NONE
  ==>
  begin
    if cached(l) then
      for w : way_t do
        if ways[w].valid then
          if ways[w].line = l then
            perform(w, k);
          end;
        end;
      end;
    else
      pending[l] := k;
    end;
  end;
end;

-- MISS ALLOCATION AND VICTIM CHOICE

ruleset l : line_t; b : buffer_t; w : way_t do
  rule "allocate"
    pending[l] != NONE & !cached(l) & buffers[b].state = IDLE &
    !line_held(l) & victim_allowed(w) & (!VICTIM_ORDER | !victim_unsent(l))
  ==>
  begin
    buffers[b].line := l;
    buffers[b].way := w;
    if ways[w].valid & ways[w].dirty then
      buffers[b].state := EVICT;
      buffers[b].victim := ways[w].line;
      buffers[b].victim_data := ways[w].data;
    else
      buffers[b].state := READ;
    end;
    clear_way(w);
  end;
end;

-- REQUEST BEATS

ruleset b : buffer_t do
  rule "send write first beat"
    buffers[b].state = EVICT & credits > 0 & !write_in_progress()
  ==>
  begin
    send(true, false, b, buffers[b].victim, buffers[b].victim_data);
    buffers[b].state := EVICT_LAST;
  end;

  rule "send write last beat"
    buffers[b].state = EVICT_LAST & credits > 0
  ==>
  begin
    send(true, true, b, buffers[b].victim, buffers[b].victim_data);
    buffers[b].state := READ;
    undefine buffers[b].victim;
    undefine buffers[b].victim_data;
  end;

  rule "send read"
    buffers[b].state = READ & credits > 0 & !write_in_progress()
  ==>
  begin
    send(false, false, b, buffers[b].line, 0);
    buffers[b].state := WAIT_FIRST;
  end;
end;

-- L2 FAR END

rule "far end takes a beat"
  request_count > 0
==>
var head : beat_t;
begin
  head := request_queue[0];
  for i : 0 .. CREDITS - 2 do
    request_queue[i] := request_queue[i + 1];
  end;
  undefine request_queue[CREDITS - 1];
  request_count := request_count - 1;
  credit_wire := credit_wire + 1;

  if head.write then
    if !head.last then
      assert !write_open "first write beat inside a write";
      write_open := true;
      write_first := head;
    else
      assert write_open "last write beat without a first";
      assert write_first.id = head.id & write_first.line = head.line "write beats differ";
      memory[head.line] := head.data;
      write_open := false;
      undefine write_first;
    end;
  else
    assert !write_open "read inside a write";
    assert responses[head.id].beats = 0 "read id already outstanding";
    responses[head.id].beats := 2;
    responses[head.id].data := memory[head.line];
  end;
end;

rule "credit returns"
  credit_wire > 0
==>
begin
  assert credits < CREDITS "credit overflow";
  credit_wire := credit_wire - 1;
  credits := credits + 1;
end;

ruleset b : buffer_t do
  rule "response beat"
    responses[b].beats > 0
  ==>
  begin
    if responses[b].beats = 2 then
      assert buffers[b].state = WAIT_FIRST "first beat for a buffer that isn't waiting";
      buffers[b].fill_data := responses[b].data;
      buffers[b].state := WAIT_LAST;
      responses[b].beats := 1;
    else
      assert buffers[b].state = WAIT_LAST "last beat for a buffer that isn't waiting";
      assert buffers[b].fill_data = responses[b].data "beats of one line differ";
      buffers[b].state := FILL;
      responses[b].beats := 0;
      undefine responses[b].data;
    end;
  end;
end;

-- FILL AND REPLAY

ruleset b : buffer_t do
  rule "fill"
    buffers[b].state = FILL
  ==>
  var w : way_t;
  var l : line_t;
  begin
    w := buffers[b].way;
    l := buffers[b].line;
    assert buffers[b].fill_data = reference[l] "refetch misses a written value";
    ways[w].valid := true;
    ways[w].dirty := false;
    ways[w].line := l;
    ways[w].data := buffers[b].fill_data;
    if pending[l] != NONE then
      perform(w, pending[l]);
      pending[l] := NONE;
    end;
    clear_buffer(b);
  end;
end;

-- CORE RESET

rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := resets_left - 1;
end;

-- PROPERTIES

invariant "one buffer per line"
  forall b : buffer_t do forall c : buffer_t do
    (b != c & buffers[b].state != IDLE & buffers[c].state != IDLE) ->
      (buffers[b].line != buffers[c].line & buffers[b].way != buffers[c].way)
  end end;

invariant "one way per line"
  forall v : way_t do forall w : way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  end end;

invariant "credits conserved"
  credits + credit_wire + request_count = CREDITS;

invariant "outstanding reads within the line buffers"
  forall b : buffer_t do
    responses[b].beats > 0 -> (buffers[b].state = WAIT_FIRST | buffers[b].state = WAIT_LAST)
  end;

invariant "stores reach memory when quiescent"
  quiescent() ->
    forall l : line_t do
      (!cached(l) -> memory[l] = reference[l]) &
      forall w : way_t do
        (ways[w].valid & ways[w].line = l) ->
          (ways[w].data = reference[l] & (!ways[w].dirty -> memory[l] = reference[l]))
      end
    end;

-- Two reads in flight need a second way, so the one-way size passes these trivially.
cover "two reads outstanding"
  WAYS = 1 | forall b : buffer_t do responses[b].beats > 0 end;
cover "response beats interleave"
  WAYS = 1 | forall b : buffer_t do buffers[b].state = WAIT_LAST end;
cover "write waits for a credit between its beats"
  write_in_progress() & credits = 0;
cover "read follows a write of its line in the far end"
  WAYS = 1 |
  (request_count = CREDITS & request_queue[0].write & !request_queue[1].write &
   request_queue[0].line = request_queue[1].line);

liveness "every miss completes"
  quiescent();
