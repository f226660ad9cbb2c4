-- Slice lookup pipeline model

const
  LOOKUPS: 7;
  LINES: 3;
  ENTRIES: 2;
  FILL_BUFFERS: 2;

  -- Set true for the rule that the slice first had: a waiter replay takes the
  -- E5 slot directly and holds the lookups at E4 and E3 for that cycle.
  ORIGINAL_E5_RULE: false;

type
  Line: scalarset(LINES);
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Buffer: 0..FILL_BUFFERS-1;
  Count: 0..LOOKUPS;

  StageKind: enum { Empty, Lookup, Replay };
  EntryState: enum { Free, Open, Closed };

  AtagWord: record
    valid: boolean;
    line: Line;
  end;

  -- Line words carry only the number of the line whose tags they hold.
  Stage3: record
    kind: StageKind;
    line: Line;
    buffer: Buffer;
    words: array [Way] of AtagWord;
    data: array [Way] of Line;
  end;

  Stage4: record
    kind: StageKind;
    line: Line;
    buffer: Buffer;
    data: Line;
  end;

  MmtEntry: record
    state: EntryState;
    line: Line;
    waiters: Count;
  end;

  FillBuffer: record
    full: boolean;
    entry: Entry;
    line: Line;
    writes: 0..4;
    way: Way;
    replays: Count;
  end;

var
  -- input FIFO, head at E2
  queue: array [0..LOOKUPS-1] of Line;
  queue_count: Count;

  s3: Stage3;
  s4: Stage4;

  atag: array [Way] of AtagWord;
  data: array [Way] of Line;
  lru: Way;

  mmt: array [Entry] of MmtEntry;
  buffers: array [Buffer] of FillBuffer;
  install_busy: boolean;
  install_buffer: Buffer;

  -- line requests in flight, in request order
  fetches: array [0..ENTRIES-1] of Entry;
  fetch_count: 0..ENTRIES;

function in_flight(): 0..3*LOOKUPS;
var
  count: 0..3*LOOKUPS;
begin
  count := queue_count;
  if s3.kind = Lookup then
    count := count + 1;
  endif;
  if s4.kind = Lookup then
    count := count + 1;
  endif;
  for e: Entry do
    if mmt[e].state != Free then
      count := count + mmt[e].waiters;
    endif;
  end;
  return count;
end;

function free_buffer(var buffer: Buffer): boolean;
begin
  for b: Buffer do
    if !buffers[b].full then
      buffer := b;
      return true;
    endif;
  end;
  return false;
end;

function replay_buffer(var buffer: Buffer): boolean;
begin
  for b: Buffer do
    if buffers[b].full & mmt[buffers[b].entry].waiters > 0 then
      buffer := b;
      return true;
    endif;
  end;
  return false;
end;

procedure clear_s3();
begin
  undefine s3;
  s3.kind := Empty;
end;

procedure clear_s4();
begin
  undefine s4;
  s4.kind := Empty;
end;

procedure push_front(line: Line);
var
  k: 0..LOOKUPS;
begin
  assert queue_count < LOOKUPS "input FIFO overflow on retry";
  k := queue_count;
  while k > 0 do
    queue[k] := queue[k-1];
    k := k - 1;
  end;
  queue[0] := line;
  queue_count := queue_count + 1;
end;

procedure pop_front();
var
  k: 0..LOOKUPS;
begin
  k := 0;
  while k + 1 < queue_count do
    queue[k] := queue[k+1];
    k := k + 1;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

-- Decide a lookup from its SRAM read against the entries as they stand
procedure decide(var retry: boolean);
var
  hit: boolean;
  matched: boolean;
  allocated: boolean;
begin
  retry := false;

  -- address-tag compare
  hit := false;
  for w: Way do
    if !hit & s3.words[w].valid & s3.words[w].line = s3.line then
      hit := true;
      s4.kind := Lookup;
      s4.line := s3.line;
      s4.data := s3.data[w];
      lru := 1 - w;
    endif;
  end;
  if hit then
    return;
  endif;

  -- merge into an open entry
  matched := false;
  for e: Entry do
    if !matched & mmt[e].state = Open & mmt[e].line = s3.line then
      matched := true;
      mmt[e].waiters := mmt[e].waiters + 1;
    endif;
  end;
  if matched then
    return;
  endif;

  -- allocate and fetch
  for w: Way do
    assert !(atag[w].valid & atag[w].line = s3.line) "line fetched again while installed";
  end;
  allocated := false;
  for e: Entry do
    if !allocated & mmt[e].state = Free then
      allocated := true;
      mmt[e].state := Open;
      mmt[e].line := s3.line;
      mmt[e].waiters := 1;
      assert fetch_count < ENTRIES "more line requests than entries";
      fetches[fetch_count] := e;
      fetch_count := fetch_count + 1;
    endif;
  end;
  retry := !allocated;
end;

-- Write one word of the line being installed
procedure install_write(b: Buffer);
var
  way: Way;
begin
  if buffers[b].writes = 0 then
    way := lru;
    buffers[b].way := way;
    undefine atag[way];
    atag[way].valid := false;
    undefine data[way];
  endif;

  if buffers[b].writes = 3 then
    way := buffers[b].way;
    assert !(atag[1-way].valid & atag[1-way].line = buffers[b].line) "line installed in two ways";
    atag[way].valid := true;
    atag[way].line := buffers[b].line;
    data[way] := buffers[b].line;
    lru := 1 - way;
  endif;

  buffers[b].writes := buffers[b].writes + 1;
end;

-- One clock edge
procedure step();
var
  closes: array [Buffer] of boolean;
  replay_now: boolean;
  replay_from: Buffer;
  stall4: boolean;
  stall3: boolean;
  retry: boolean;
  retry_line: Line;
  writing: boolean;
begin
  -- entries whose tag write was at the last edge
  for b: Buffer do
    closes[b] := buffers[b].full & buffers[b].writes = 4 & mmt[buffers[b].entry].state = Open;
  end;

  -- E5
  replay_now := ORIGINAL_E5_RULE & replay_buffer(replay_from);
  if replay_now then
    mmt[buffers[replay_from].entry].waiters := mmt[buffers[replay_from].entry].waiters - 1;
  endif;
  stall4 := replay_now & s4.kind != Empty;
  if !stall4 then
    if s4.kind = Lookup then
      assert s4.data = s4.line "hit checked against another line's tags";
    elsif s4.kind = Replay then
      assert buffers[s4.buffer].full & buffers[s4.buffer].line = s4.line "waiter checked against another line's fill";
      buffers[s4.buffer].replays := buffers[s4.buffer].replays - 1;
    endif;
    clear_s4();
  endif;

  -- E4
  stall3 := stall4 & s3.kind != Empty;
  retry := false;
  if stall3 then
    assert ORIGINAL_E5_RULE "lookup held between its SRAM read and E5";
  elsif s3.kind = Lookup then
    decide(retry);
    if retry then
      retry_line := s3.line;
    endif;
    clear_s3();
  elsif s3.kind = Replay then
    s4.kind := Replay;
    s4.line := s3.line;
    s4.buffer := s3.buffer;
    clear_s3();
  endif;

  -- E3: line install writes first
  if !install_busy then
    for b: Buffer do
      if !install_busy & buffers[b].full & buffers[b].writes = 0 then
        install_busy := true;
        install_buffer := b;
      endif;
    end;
  endif;
  writing := install_busy;
  if writing then
    install_write(install_buffer);
    if buffers[install_buffer].writes = 4 then
      install_busy := false;
      undefine install_buffer;
    endif;
  endif;

  -- E3: waiter replays next, then new lookups
  if !ORIGINAL_E5_RULE & s3.kind = Empty & replay_buffer(replay_from) then
    s3.kind := Replay;
    s3.line := buffers[replay_from].line;
    s3.buffer := replay_from;
    mmt[buffers[replay_from].entry].waiters := mmt[buffers[replay_from].entry].waiters - 1;
    buffers[replay_from].replays := buffers[replay_from].replays + 1;
  elsif !writing & s3.kind = Empty & queue_count > 0 then
    s3.kind := Lookup;
    s3.line := queue[0];
    s3.words := atag;
    s3.data := data;
    pop_front();
  endif;

  -- E2: a lookup that could not allocate reads again
  if retry then
    push_front(retry_line);
  endif;

  -- close and free entries
  for b: Buffer do
    if closes[b] then
      mmt[buffers[b].entry].state := Closed;
    endif;
  end;
  for b: Buffer do
    if buffers[b].full & buffers[b].writes = 4 & buffers[b].replays = 0
       & mmt[buffers[b].entry].state = Closed & mmt[buffers[b].entry].waiters = 0 then
      undefine mmt[buffers[b].entry];
      mmt[buffers[b].entry].state := Free;
      undefine buffers[b];
      buffers[b].full := false;
    endif;
  end;
end;

-- Take the oldest tag line into a free fill buffer
procedure fill();
var
  b: Buffer;
  e: Entry;
begin
  if !free_buffer(b) then
    error "fill with no free fill buffer";
  endif;
  e := fetches[0];
  if mmt[e].state != Open then
    error "fill for an entry that is not waiting";
  endif;
  for k := 1 to ENTRIES-1 do
    if k < fetch_count then
      fetches[k-1] := fetches[k];
    endif;
  end;
  undefine fetches[fetch_count-1];
  fetch_count := fetch_count - 1;

  buffers[b].full := true;
  buffers[b].entry := e;
  buffers[b].line := mmt[e].line;
  buffers[b].writes := 0;
  buffers[b].replays := 0;
end;

function fill_ready(): boolean;
var
  b: Buffer;
begin
  return fetch_count > 0 & free_buffer(b);
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  clear_s3();
  clear_s4();
  for w: Way do
    undefine atag[w];
    atag[w].valid := false;
  end;
  undefine data;
  lru := 0;
  for e: Entry do
    undefine mmt[e];
    mmt[e].state := Free;
  end;
  for b: Buffer do
    undefine buffers[b];
    buffers[b].full := false;
  end;
  install_busy := false;
  undefine install_buffer;
  undefine fetches;
  fetch_count := 0;
end;

-- Clock edges, with at most one new lookup and one tag line at each

rule "edge"
  true
==>
begin
  step();
end;

rule "edge, tag line arrives"
  fill_ready()
==>
begin
  step();
  fill();
end;

ruleset l: Line do
  rule "edge, lookup arrives"
    in_flight() < LOOKUPS
  ==>
  begin
    step();
    queue[queue_count] := l;
    queue_count := queue_count + 1;
  end;

  rule "edge, lookup and tag line arrive"
    in_flight() < LOOKUPS & fill_ready()
  ==>
  begin
    step();
    fill();
    queue[queue_count] := l;
    queue_count := queue_count + 1;
  end;
end;

-- Ownership

invariant "a line is installed in at most one way"
  !(atag[0].valid & atag[1].valid & atag[0].line = atag[1].line);

invariant "an open entry is the only open entry of its line"
  forall e: Entry do
    forall f: Entry do
      (e != f & mmt[e].state = Open & mmt[f].state = Open) -> mmt[e].line != mmt[f].line
    end
  end;

invariant "a fill buffer belongs to a live entry of its line"
  forall b: Buffer do
    buffers[b].full -> (mmt[buffers[b].entry].state != Free & mmt[buffers[b].entry].line = buffers[b].line)
  end;

-- Progress

liveness "every lookup finishes"
  in_flight() = 0;
