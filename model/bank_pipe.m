const
  LINES : 2;          -- lines of the one set
  WAYS : 1;
  WORDS : 2;          -- words per line
  VALUES : 3;         -- word data is a version number modulo VALUES
  BUFFERS : 2;        -- LINE_BUFFERS
  MISS_ENTRIES : 3;
  STORE_ENTRIES : 2;
  WINDOW : 1;         -- elements that can enter the input register after hold_req rises
  HOLD_MARGIN : 3;

  -- Design choices that the variants turn off.
  DIRTY_AT_HIT : true;        -- false: dirty bit set when the write-buffer entry drains
  DROP_AT_VICTIM_READ : true; -- false: write-buffer entries of a victim stay and drain later
  CLEAN_TEST_LATE : true;     -- false: write-back decided from the dirty bit in the victim choice cycle
  VICTIM_ORDER : true;        -- false: a miss may allocate while its line is an unread victim
  ONE_GRANT : true;           -- false: a token grants every bank that asks
  TOKEN_TRAVELS : true;       -- false: a grant can land on a cycle that carries an element

type
  line_t : scalarset(LINES);
  word_t : scalarset(WORDS);
  way_t : 0 .. WAYS - 1;
  way_choice_t : 0 .. WAYS;   -- WAYS means none
  buffer_t : scalarset(BUFFERS);
  value_t : 0 .. VALUES - 1;
  item_t : enum { IDLE, TOKEN, GRANT, LOAD, STORE };

  element_t : record
    valid : boolean;
    replay : boolean;
    store : boolean;
    line : line_t;
    word : word_t;
    value : value_t;          -- load: the value it must return; store: its data
  end;

  miss_entry_t : record
    store : boolean;
    line : line_t;
    word : word_t;
    value : value_t;
    issued : boolean;         -- replay in stage 5
  end;

  store_entry_t : record
    way : way_t;
    word : word_t;
    value : value_t;
  end;

  buffer_state_t : enum {
    FREE,
    CHOSEN,                   -- victim valid bit cleared, write-back not yet decided
    VICTIM,                   -- victim read waits for a free cycle
    WAIT,                     -- read sent
    ARRIVED,                  -- fill data in the buffer, fill write waits for a free cycle
    REPLAY                    -- line valid, queued elements replaying
  };

  buffer_entry_t : record
    state : buffer_state_t;
    line : line_t;
    way : way_t;
    has_victim : boolean;
    victim : line_t;
    victim_dirty : boolean;
    fill : array [word_t] of value_t;
  end;

var
  -- BUFFER ARRAYS
  valid : array [way_t] of boolean;
  dirty : array [way_t] of boolean;
  tag : array [way_t] of line_t;
  data : array [way_t] of array [word_t] of value_t;
  pointer : way_t;

  -- QUEUES
  store_queue : array [0 .. STORE_ENTRIES - 1] of store_entry_t;
  store_count : 0 .. STORE_ENTRIES;
  miss_queue : array [0 .. MISS_ENTRIES - 1] of miss_entry_t;
  miss_count : 0 .. MISS_ENTRIES;
  buffers : array [buffer_t] of buffer_entry_t;

  -- PIPELINE AND PORTS
  stage5 : element_t;
  other_lane : boolean;       -- another bank returns on this bank's lane in stage 5
  hold : boolean;             -- hold_req
  budget : 0 .. WINDOW;

  -- L2 AND REFERENCE
  memory : array [line_t] of array [word_t] of value_t;
  reference : array [line_t] of array [word_t] of value_t;
  loads_open : 0 .. MISS_ENTRIES + 1;

-- FUNCTIONS

function line_pending(l : line_t) : boolean;
begin
  return (exists b : buffer_t do buffers[b].state != FREE & buffers[b].line = l end) |
         (exists i : 0 .. MISS_ENTRIES - 1 do i < miss_count & miss_queue[i].line = l end);
end;

function victim_unread(l : line_t) : boolean;
begin
  return exists b : buffer_t do
    (buffers[b].state = CHOSEN | buffers[b].state = VICTIM) &
    buffers[b].has_victim & buffers[b].victim = l
  end;
end;

function way_held(w : way_t) : boolean;
begin
  return exists b : buffer_t do buffers[b].state != FREE & buffers[b].way = w end;
end;

function hit_way(l : line_t) : way_choice_t;
begin
  for w : way_t do
    if valid[w] then
      if tag[w] = l then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

-- An invalid way when one is free, else the pointer's way, else any way no buffer holds.
function choose_victim() : way_choice_t;
begin
  for w : way_t do
    if !valid[w] & !way_held(w) then
      return w;
    end;
  end;
  if !way_held(pointer) then
    return pointer;
  end;
  for w : way_t do
    if !way_held(w) then
      return w;
    end;
  end;
  return WAYS;
end;

function free_buffer_exists() : boolean;
begin
  return exists b : buffer_t do buffers[b].state = FREE end;
end;

-- Newest bytes of a word: the write buffer, else the macro.
function read_word(w : way_t; k : word_t) : value_t;
begin
  for i := STORE_ENTRIES - 1 to 0 by -1 do
    if i < store_count then
      if store_queue[i].way = w & store_queue[i].word = k then
        return store_queue[i].value;
      end;
    end;
  end;
  return data[w][k];
end;

-- Oldest unissued miss-queue entry of a line, or MISS_ENTRIES.
function line_head(l : line_t) : 0 .. MISS_ENTRIES;
begin
  for i := 0 to MISS_ENTRIES - 1 do
    if i < miss_count then
      if miss_queue[i].line = l & !miss_queue[i].issued then
        return i;
      end;
    end;
  end;
  return MISS_ENTRIES;
end;

-- Oldest entry that can replay now, of the wanted kind, or MISS_ENTRIES.
function ready_entry(want_store : boolean) : 0 .. MISS_ENTRIES;
var h : 0 .. MISS_ENTRIES;
begin
  for i := 0 to MISS_ENTRIES - 1 do
    if i < miss_count then
      if !miss_queue[i].issued & miss_queue[i].store = want_store then
        h := line_head(miss_queue[i].line);
        if h = i then
          if exists b : buffer_t do
            buffers[b].state = REPLAY & buffers[b].line = miss_queue[i].line
          end then
            return i;
          end;
        end;
      end;
    end;
  end;
  return MISS_ENTRIES;
end;

function quiescent() : boolean;
begin
  return !stage5.valid & miss_count = 0 & store_count = 0 &
    forall b : buffer_t do buffers[b].state = FREE end;
end;

procedure clear_element(var e : element_t);
begin
  e.valid := false;
  e.replay := false;
  e.store := false;
  undefine e.line;
  undefine e.word;
  undefine e.value;
end;

procedure free_buffer(b : buffer_t);
begin
  buffers[b].state := FREE;
  undefine buffers[b].line;
  undefine buffers[b].way;
  buffers[b].has_victim := false;
  undefine buffers[b].victim;
  buffers[b].victim_dirty := false;
  undefine buffers[b].fill;
end;

procedure remove_miss(n : 0 .. MISS_ENTRIES - 1);
begin
  for i := 0 to MISS_ENTRIES - 2 do
    if i >= n then
      miss_queue[i] := miss_queue[i + 1];
    end;
  end;
  undefine miss_queue[MISS_ENTRIES - 1];
  miss_count := miss_count - 1;
end;

procedure remove_store(n : 0 .. STORE_ENTRIES - 1);
begin
  for i := 0 to STORE_ENTRIES - 1 do
    if i >= n & i < STORE_ENTRIES - 1 then
      store_queue[i] := store_queue[i + 1];
    end;
  end;
  undefine store_queue[STORE_ENTRIES - 1];
  store_count := store_count - 1;
end;

-- Read request: L2 performs it after every earlier write of the bank.
procedure send_read(b : buffer_t);
begin
  for k : word_t do
    buffers[b].fill[k] := memory[buffers[b].line][k];
  end;
  buffers[b].state := WAIT;
end;

-- Victim choice. The valid bit clears in this cycle.
procedure allocate(b : buffer_t; l : line_t; w : way_t; dirty_now : boolean);
begin
  buffers[b].state := CHOSEN;
  buffers[b].line := l;
  buffers[b].way := w;
  buffers[b].has_victim := valid[w];
  if valid[w] then
    buffers[b].victim := tag[w];
    buffers[b].victim_dirty := dirty_now;
    if WAYS > 1 then
      pointer := (w + 1) % WAYS;
    end;
  end;
  valid[w] := false;
  undefine tag[w];
end;

-- Write-back decision, one cycle after the victim choice unless CLEAN_TEST_LATE is off.
procedure decide_writeback(b : buffer_t);
var w : way_t;
var write_back : boolean;
begin
  w := buffers[b].way;
  if CLEAN_TEST_LATE then
    write_back := buffers[b].has_victim & dirty[w];
  else
    write_back := buffers[b].has_victim & buffers[b].victim_dirty;
  end;
  if write_back then
    cover "dirty victim" true;
    buffers[b].state := VICTIM;
  else
    dirty[w] := false;
    for k : word_t do undefine data[w][k]; end;
    undefine buffers[b].victim;
    buffers[b].has_victim := false;
    send_read(b);
  end;
end;

-- Victim read: newest data from the write buffer and the macros, then write and read.
procedure victim_read(b : buffer_t);
var w : way_t;
var i : 0 .. STORE_ENTRIES;
begin
  w := buffers[b].way;
  for k : word_t do
    memory[buffers[b].victim][k] := read_word(w, k);
  end;
  if DROP_AT_VICTIM_READ then
    i := 0;
    while i < store_count do
      if store_queue[i].way = w then
        cover "victim read drops a write-buffer entry" true;
        remove_store(i);
      else
        i := i + 1;
      end;
    end;
  end;
  dirty[w] := false;
  for k : word_t do undefine data[w][k]; end;
  undefine buffers[b].victim;
  buffers[b].has_victim := false;
  send_read(b);
end;

procedure fill_write(b : buffer_t);
var w : way_t;
begin
  w := buffers[b].way;
  for k : word_t do
    data[w][k] := buffers[b].fill[k];
  end;
  tag[w] := buffers[b].line;
  valid[w] := true;
  dirty[w] := false;
  undefine buffers[b].fill;
  buffers[b].state := REPLAY;
end;

-- ONE CLOCK CYCLE

procedure clock(item : item_t; input : element_t; other : boolean);
var e4 : element_t;
var busy : array [way_t] of array [word_t] of boolean;
var dirty_start : array [way_t] of boolean;
var free_cycle : boolean;
var grant : boolean;
var n : 0 .. MISS_ENTRIES;
var w : way_choice_t;
var enter : boolean;
var enter_way : way_t;
var enter_word : word_t;
var enter_value : value_t;
var returned : boolean;
var miss : boolean;
var allocated : boolean;
var done : boolean;
var last : boolean;
var l : line_t;
var next_other : boolean;
begin
  dirty_start := dirty;
  for v : way_t do for k : word_t do busy[v][k] := false; end; end;
  clear_element(e4);
  enter := false;
  returned := false;
  miss := false;
  allocated := false;
  done := false;

  free_cycle := item = IDLE | item = TOKEN | item = GRANT;
  grant := item = GRANT | (!TOKEN_TRAVELS & other & (item = LOAD | item = STORE));

  -- STAGE 4: NEW ELEMENT OR BANK WORK
  if item = LOAD | item = STORE then
    e4 := input;
    if item = STORE then
      reference[input.line][input.word] := (reference[input.line][input.word] + 1) % VALUES;
    end;
    e4.value := reference[input.line][input.word];
    if !e4.store then
      loads_open := loads_open + 1;
    end;
    if hold then
      cover "element after hold_req" true;
      budget := budget - 1;
    end;
  end;

  n := ready_entry(false);
  if grant & n < MISS_ENTRIES then
    assert free_cycle "replay grant on a cycle that carries an element";
  end;

  if free_cycle then
    if grant & n < MISS_ENTRIES then
      cover "load replay" true;
      e4.valid := true;
      e4.replay := true;
      e4.store := false;
      e4.line := miss_queue[n].line;
      e4.word := miss_queue[n].word;
      e4.value := miss_queue[n].value;
      miss_queue[n].issued := true;
      done := true;
    end;
    for b : buffer_t do
      if !done & buffers[b].state = ARRIVED then
        for k : word_t do busy[buffers[b].way][k] := true; end;
        fill_write(b);
        done := true;
      end;
    end;
    for b : buffer_t do
      if !done & buffers[b].state = VICTIM then
        for k : word_t do busy[buffers[b].way][k] := true; end;
        victim_read(b);
        done := true;
      end;
    end;
    if !done then
      n := ready_entry(true);
      if n < MISS_ENTRIES then
        e4.valid := true;
        e4.replay := true;
        cover "store replay" true;
        e4.store := true;
        e4.line := miss_queue[n].line;
        e4.word := miss_queue[n].word;
        e4.value := miss_queue[n].value;
        miss_queue[n].issued := true;
      end;
    end;
  end;

  if e4.valid & !e4.store then
    for v : way_t do busy[v][e4.word] := true; end;
  end;

  -- STAGE 5: COMPARE, SELECT, RETURN
  if stage5.valid then
    l := stage5.line;
    if stage5.replay then
      w := WAYS;
      for b : buffer_t do
        if buffers[b].state = REPLAY then
          if buffers[b].line = l then
            w := buffers[b].way;
          end;
        end;
      end;
      assert w < WAYS "replay without its line buffer";
      assert valid[w] & tag[w] = l "replay line not in its way";
    else
      if line_pending(l) then
        w := WAYS;
      else
        w := hit_way(l);
      end;
      miss := w = WAYS;
    end;

    if !miss then
      if stage5.store then
        enter := true;
        enter_way := w;
        enter_word := stage5.word;
        enter_value := stage5.value;
        if DIRTY_AT_HIT then
          dirty[w] := true;
        end;
      else
        cover "load forwarded from the write buffer" read_word(w, stage5.word) != data[w][stage5.word];
        assert read_word(w, stage5.word) = stage5.value "load returns wrong data";
        returned := true;
        loads_open := loads_open - 1;
      end;
    end;

    if stage5.replay then
      -- the replayed entry is the oldest issued one of its line
      n := MISS_ENTRIES;
      for i := MISS_ENTRIES - 1 to 0 by -1 do
        if i < miss_count then
          if miss_queue[i].line = l & miss_queue[i].issued then
            n := i;
          end;
        end;
      end;
      assert n < MISS_ENTRIES "replayed entry lost";
      remove_miss(n);
      last := !exists i : 0 .. MISS_ENTRIES - 1 do i < miss_count & miss_queue[i].line = l end;
      if last then
        for b : buffer_t do
          if buffers[b].state = REPLAY then
            if buffers[b].line = l then
              free_buffer(b);
            end;
          end;
        end;
      end;
    end;
  end;

  assert !(returned & other_lane) "two results on one lane";

  -- BANK WORK THAT NEEDS NO MACRO
  for b : buffer_t do
    if buffers[b].state = CHOSEN then
      decide_writeback(b);
    end;
  end;

  -- MISS QUEUE AND ALLOCATION
  if miss then
    assert miss_count < MISS_ENTRIES "miss queue full, bank would stall";
    miss_queue[miss_count].store := stage5.store;
    miss_queue[miss_count].line := stage5.line;
    miss_queue[miss_count].word := stage5.word;
    miss_queue[miss_count].value := stage5.value;
    miss_queue[miss_count].issued := false;
    miss_count := miss_count + 1;
  end;

  for i := 0 to MISS_ENTRIES - 1 do
    if !allocated & i < miss_count then
      l := miss_queue[i].line;
      if !(exists b : buffer_t do buffers[b].state != FREE & buffers[b].line = l end) &
         (!VICTIM_ORDER | !victim_unread(l)) & free_buffer_exists() then
        w := choose_victim();
        if w < WAYS then
          for b : buffer_t do
            if !allocated & buffers[b].state = FREE then
              allocate(b, l, w, dirty_start[w]);
              allocated := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- WRITE BUFFER: DRAIN ONE, THEN TAKE THE STORE LEAVING STAGE 5
  n := MISS_ENTRIES;
  for i := STORE_ENTRIES - 1 to 0 by -1 do
    if i < store_count then
      if !busy[store_queue[i].way][store_queue[i].word] then
        n := i;
      end;
    end;
  end;
  if n < STORE_ENTRIES then
    data[store_queue[n].way][store_queue[n].word] := store_queue[n].value;
    if !DIRTY_AT_HIT then
      dirty[store_queue[n].way] := true;
    end;
    remove_store(n);
  end;

  if enter then
    n := MISS_ENTRIES;
    for i := 0 to STORE_ENTRIES - 1 do
      if i < store_count then
        if store_queue[i].way = enter_way & store_queue[i].word = enter_word then
          n := i;
        end;
      end;
    end;
    if n < STORE_ENTRIES then
      cover "store merges into an entry" true;
      store_queue[n].value := enter_value;
    else
      assert store_count < STORE_ENTRIES "write buffer full, bank would stall";
      store_queue[store_count].way := enter_way;
      store_queue[store_count].word := enter_word;
      store_queue[store_count].value := enter_value;
      store_count := store_count + 1;
    end;
  end;

  -- REGISTERS
  next_other := (item = IDLE & other) | (item = TOKEN & other) | (item = GRANT & other & !ONE_GRANT);
  stage5 := e4;
  other_lane := next_other;
  hold := MISS_ENTRIES - miss_count < HOLD_MARGIN;
  if !hold then
    budget := WINDOW;
  end;
end;

startstate "reset"
begin
  for w : way_t do
    valid[w] := false;
    dirty[w] := false;
    undefine tag[w];
    undefine data[w];
  end;
  pointer := 0;
  undefine store_queue;
  store_count := 0;
  undefine miss_queue;
  miss_count := 0;
  for b : buffer_t do free_buffer(b); end;
  clear_element(stage5);
  other_lane := false;
  hold := false;
  budget := WINDOW;
  for l : line_t do
    for k : word_t do
      memory[l][k] := 0;
      reference[l][k] := 0;
    end;
  end;
  loads_open := 0;
end;

-- INPUTS OF ONE CYCLE

ruleset other : boolean do
  rule "idle cycle"
    true
  ==>
  var e : element_t;
  begin
    clear_element(e);
    clock(IDLE, e, other);
  end;

  rule "token"
    true
  ==>
  var e : element_t;
  begin
    clear_element(e);
    clock(TOKEN, e, other);
  end;

  rule "token with replay grant"
    !other | !ONE_GRANT
  ==>
  var e : element_t;
  begin
    clear_element(e);
    clock(GRANT, e, other);
  end;
end;

ruleset l : line_t; k : word_t; store : boolean; other : boolean do
  rule "element"
    (!hold | budget > 0) & (!other | !TOKEN_TRAVELS)
  ==>
  var e : element_t;
  begin
    e.valid := true;
    e.replay := false;
    e.store := store;
    e.line := l;
    e.word := k;
    e.value := 0;
    if store then
      clock(STORE, e, other);
    else
      clock(LOAD, e, other);
    end;
  end;
end;

ruleset b : buffer_t do
  rule "l2 read response"
    buffers[b].state = WAIT
  ==>
  begin
    buffers[b].state := ARRIVED;
  end;
end;

-- PROPERTIES

invariant "one buffer per line and per way"
  forall b : buffer_t do forall c : buffer_t do
    (b != c & buffers[b].state != FREE & buffers[c].state != FREE) ->
      (buffers[b].line != buffers[c].line & buffers[b].way != buffers[c].way)
  end end;

invariant "stores reach memory when quiescent"
  quiescent() ->
    forall l : line_t do forall k : word_t do
      (hit_way(l) = WAYS -> memory[l][k] = reference[l][k]) &
      forall w : way_t do
        (valid[w] & tag[w] = l) ->
          (data[w][k] = reference[l][k] & (!dirty[w] -> memory[l][k] = reference[l][k]))
      end
    end end;

cover "miss queue full" miss_count = MISS_ENTRIES;
cover "write buffer full" store_count = STORE_ENTRIES;
cover "two line buffers busy"
  WAYS = 1 | forall b : buffer_t do buffers[b].state != FREE end;
cover "line queued behind a filled line"
  exists b : buffer_t do buffers[b].state = REPLAY end & miss_count > 1;

liveness "every element completes"
  quiescent();
