-- Tag-cache message model

const
  LOOKUPS: 3;
  LINES: 2;
  ENTRIES: 2;
  FILL_BUFFERS: 2;
  LK_DEPTH: 4;

  -- Set true to give each miss-merge entry its own ARID, so that the tag
  -- storage may return two lines of one slice out of request order.
  ARID_PER_ENTRY: false;

  -- Set false to leave entries open to merges across an invalidate.
  CLOSE_ON_INVALIDATE: true;

type
  LookupId: scalarset(LOOKUPS);
  Line: scalarset(LINES);
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Buffer: 0..FILL_BUFFERS-1;
  Version: 0..1;
  ArId: 0..ENTRIES-1;
  Count: 0..LK_DEPTH;

  LookupState: enum { Idle, Queued, Waiting };
  EntryState: enum { Free, Fetching, Filled };

  Lookup: record
    state: LookupState;
    line: Line;
    need: Version;
    entry: Entry;
  end;

  LkItem: record
    invalidate: boolean;
    lookup: LookupId;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    version: Version;
  end;

  MmtEntry: record
    state: EntryState;
    open: boolean;
    line: Line;
  end;

  FillBuffer: record
    full: boolean;
    installed: boolean;
    entry: Entry;
    line: Line;
    version: Version;
    fetch_error: boolean;
  end;

  LineRequest: record
    entry: Entry;
    line: Line;
  end;

  TagRead: record
    arid: ArId;
    entry: Entry;
    line: Line;
  end;

  TagData: record
    arid: ArId;
    line: Line;
    version: Version;
    fetch_error: boolean;
  end;

  FillMessage: record
    entry: Entry;
    line: Line;
    version: Version;
    fetch_error: boolean;
  end;

var
  lookups: array [LookupId] of Lookup;
  storage_version: Version;
  invalidate_sent: boolean;

  -- slice
  lk_queue: array [0..LK_DEPTH-1] of LkItem;
  lk_count: Count;
  ways: array [Way] of CacheWay;
  lru: Way;
  mmt: array [Entry] of MmtEntry;
  buffers: array [Buffer] of FillBuffer;

  -- slice to tcu_order
  mq_queue: array [0..ENTRIES-1] of LineRequest;
  mq_count: 0..ENTRIES;
  credit_messages: 0..FILL_BUFFERS;

  -- tcu_order
  slot_queue: array [0..ENTRIES-1] of LineRequest;
  slot_count: 0..ENTRIES;
  fill_credits: 0..FILL_BUFFERS;
  fill_queue: array [0..FILL_BUFFERS-1] of FillMessage;
  fill_count: 0..FILL_BUFFERS;

  -- tag storage, in request order
  ar_queue: array [0..ENTRIES-1] of TagRead;
  ar_count: 0..ENTRIES;
  r_queue: array [0..ENTRIES-1] of TagData;
  r_count: 0..ENTRIES;

function installed_way(line: Line; var way: Way): boolean;
begin
  for w: Way do
    if ways[w].valid & ways[w].line = line then
      way := w;
      return true;
    endif;
  end;
  return false;
end;

function open_entry(line: Line; var entry: Entry): boolean;
begin
  for e: Entry do
    if mmt[e].state != Free & mmt[e].open & mmt[e].line = line then
      entry := e;
      return true;
    endif;
  end;
  return false;
end;

function free_entry(var entry: Entry): boolean;
begin
  for e: Entry do
    if mmt[e].state = Free then
      entry := e;
      return true;
    endif;
  end;
  return false;
end;

function has_waiters(entry: Entry): boolean;
begin
  return exists i: LookupId do
    lookups[i].state = Waiting & lookups[i].entry = entry
  end;
end;

procedure finish(i: LookupId; line: Line; version: Version; fetch_error: boolean);
begin
  assert lookups[i].line = line "lookup checked against another line";
  if !fetch_error then
    assert version >= lookups[i].need "lookup checked against tags fetched before an invalidate ordered ahead of it";
  endif;
  undefine lookups[i];
  lookups[i].state := Idle;
end;

procedure pop_lk();
begin
  for k := 0 to LK_DEPTH-2 do
    lk_queue[k] := lk_queue[k+1];
  end;
  undefine lk_queue[LK_DEPTH-1];
  lk_count := lk_count - 1;
end;

startstate "reset"
begin
  for i: LookupId do
    undefine lookups[i];
    lookups[i].state := Idle;
  end;
  storage_version := 0;
  invalidate_sent := false;

  undefine lk_queue;
  lk_count := 0;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  lru := 0;
  for e: Entry do
    undefine mmt[e];
    mmt[e].state := Free;
  end;
  for b: Buffer do
    undefine buffers[b];
    buffers[b].full := false;
  end;

  undefine mq_queue;
  mq_count := 0;
  credit_messages := 0;
  undefine slot_queue;
  slot_count := 0;
  fill_credits := FILL_BUFFERS;
  undefine fill_queue;
  fill_count := 0;
  undefine ar_queue;
  ar_count := 0;
  undefine r_queue;
  r_count := 0;
end;

-- Cluster side

ruleset i: LookupId; l: Line do
  rule "issue lookup"
    lookups[i].state = Idle & lk_count < LK_DEPTH
  ==>
  begin
    lookups[i].state := Queued;
    lookups[i].line := l;
    lookups[i].need := invalidate_sent ? 1 : 0;
    lk_queue[lk_count].invalidate := false;
    lk_queue[lk_count].lookup := i;
    lk_count := lk_count + 1;
  end;
end;

rule "rewrite tag storage"
  storage_version = 0
==>
begin
  storage_version := 1;
end;

rule "issue invalidate"
  storage_version = 1 & !invalidate_sent & lk_count < LK_DEPTH
==>
begin
  invalidate_sent := true;
  undefine lk_queue[lk_count].lookup;
  lk_queue[lk_count].invalidate := true;
  lk_count := lk_count + 1;
end;

-- Slice: lookup and invalidate

rule "slice takes invalidate"
  lk_count > 0 & lk_queue[0].invalidate
==>
begin
  for e: Entry do
    if mmt[e].state != Free & CLOSE_ON_INVALIDATE then
      mmt[e].open := false;
    endif;
  end;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  pop_lk();
end;

rule "slice takes lookup"
  lk_count > 0 & !lk_queue[0].invalidate
==>
var
  i: LookupId;
  line: Line;
  way: Way;
  entry: Entry;
begin
  i := lk_queue[0].lookup;
  line := lookups[i].line;
  if lookups[i].state != Queued then
    error "lookup message for a lookup that is not queued";
  endif;

  if installed_way(line, way) then
    lru := 1 - way;
    finish(i, ways[way].line, ways[way].version, false);
    pop_lk();
  elsif open_entry(line, entry) then
    lookups[i].state := Waiting;
    lookups[i].entry := entry;
    pop_lk();
  elsif free_entry(entry) then
    assert mq_count < ENTRIES "line request queue overflow";
    mmt[entry].state := Fetching;
    mmt[entry].open := true;
    mmt[entry].line := line;
    mq_queue[mq_count].entry := entry;
    mq_queue[mq_count].line := line;
    mq_count := mq_count + 1;
    lookups[i].state := Waiting;
    lookups[i].entry := entry;
    pop_lk();
  endif;
end;

-- tcu_order: line requests and tag fetch

rule "order takes line request"
  mq_count > 0
==>
var
  request: LineRequest;
begin
  request := mq_queue[0];
  for k := 0 to ENTRIES-2 do
    mq_queue[k] := mq_queue[k+1];
  end;
  undefine mq_queue[ENTRIES-1];
  mq_count := mq_count - 1;

  assert slot_count < ENTRIES & ar_count < ENTRIES "more line requests than entries";
  slot_queue[slot_count] := request;
  slot_count := slot_count + 1;
  ar_queue[ar_count].arid := ARID_PER_ENTRY ? request.entry : 0;
  ar_queue[ar_count].entry := request.entry;
  ar_queue[ar_count].line := request.line;
  ar_count := ar_count + 1;
end;

-- A slave may answer any read that no older read with the same ARID precedes.
ruleset k: 0..ENTRIES-1; fetch_error: boolean do
  rule "tag storage answers"
    k < ar_count
    & !(exists j: 0..ENTRIES-1 do j < k & ar_queue[j].arid = ar_queue[k].arid end)
  ==>
  var
    j: 0..ENTRIES-1;
  begin
    assert r_count < ENTRIES "tag data queue overflow";
    r_queue[r_count].arid := ar_queue[k].arid;
    r_queue[r_count].line := ar_queue[k].line;
    r_queue[r_count].version := storage_version;
    r_queue[r_count].fetch_error := fetch_error;
    r_count := r_count + 1;
    j := k;
    while j < ENTRIES-1 do
      ar_queue[j] := ar_queue[j+1];
      j := j + 1;
    end;
    undefine ar_queue[ENTRIES-1];
    ar_count := ar_count - 1;
  end;
end;

rule "order takes tag line"
  r_count > 0 & fill_credits > 0
==>
var
  data: TagData;
  request: LineRequest;
begin
  data := r_queue[0];
  for k := 0 to ENTRIES-2 do
    r_queue[k] := r_queue[k+1];
  end;
  undefine r_queue[ENTRIES-1];
  r_count := r_count - 1;

  if slot_count = 0 then
    error "tag line with no request outstanding";
  endif;
  request := slot_queue[0];
  for k := 0 to ENTRIES-2 do
    slot_queue[k] := slot_queue[k+1];
  end;
  undefine slot_queue[ENTRIES-1];
  slot_count := slot_count - 1;
  assert request.line = data.line "tag lines of one slice returned out of request order";

  fill_credits := fill_credits - 1;
  fill_queue[fill_count].entry := request.entry;
  fill_queue[fill_count].line := data.line;
  fill_queue[fill_count].version := data.version;
  fill_queue[fill_count].fetch_error := data.fetch_error;
  fill_count := fill_count + 1;
end;

rule "order takes fill credit"
  credit_messages > 0
==>
begin
  if fill_credits = FILL_BUFFERS then
    error "fill credit returned with none taken";
  endif;
  credit_messages := credit_messages - 1;
  fill_credits := fill_credits + 1;
end;

-- Slice: fill, install and waiters

rule "slice takes fill"
  fill_count > 0
==>
var
  message: FillMessage;
  free_buffer: boolean;
begin
  message := fill_queue[0];
  for k := 0 to FILL_BUFFERS-2 do
    fill_queue[k] := fill_queue[k+1];
  end;
  undefine fill_queue[FILL_BUFFERS-1];
  fill_count := fill_count - 1;

  if mmt[message.entry].state != Fetching then
    error "fill for an entry that is not fetching";
  endif;
  assert mmt[message.entry].line = message.line "fill carries another line than its entry";

  free_buffer := false;
  for b: Buffer do
    if !free_buffer & !buffers[b].full then
      free_buffer := true;
      buffers[b].full := true;
      buffers[b].installed := false;
      buffers[b].entry := message.entry;
      buffers[b].line := message.line;
      buffers[b].version := message.version;
      buffers[b].fetch_error := message.fetch_error;
    endif;
  end;
  if !free_buffer then
    error "fill with no free fill buffer";
  endif;
  mmt[message.entry].state := Filled;
end;

-- Only an open entry installs, so a line fetched before an invalidate never
-- enters the cache after it.
ruleset b: Buffer do
  rule "slice installs line"
    buffers[b].full & !buffers[b].installed
  ==>
  var
    entry: Entry;
    way: Way;
  begin
    entry := buffers[b].entry;
    if mmt[entry].open & !buffers[b].fetch_error then
      assert !installed_way(buffers[b].line, way) "line installed in two ways";
      way := lru;
      ways[way].valid := true;
      ways[way].line := buffers[b].line;
      ways[way].version := buffers[b].version;
      lru := 1 - way;
    endif;
    mmt[entry].open := false;
    buffers[b].installed := true;
  end;
end;

ruleset b: Buffer; i: LookupId do
  rule "slice checks waiter"
    buffers[b].full
    & lookups[i].state = Waiting
    & lookups[i].entry = buffers[b].entry
  ==>
  begin
    finish(i, buffers[b].line, buffers[b].version, buffers[b].fetch_error);
  end;
end;

ruleset b: Buffer do
  rule "slice frees fill buffer"
    buffers[b].full & buffers[b].installed & !has_waiters(buffers[b].entry)
  ==>
  begin
    undefine mmt[buffers[b].entry];
    mmt[buffers[b].entry].state := Free;
    undefine buffers[b];
    buffers[b].full := false;
    assert credit_messages < FILL_BUFFERS "more fill credits than buffers";
    credit_messages := credit_messages + 1;
  end;
end;

-- Ownership

invariant "a line is installed in at most one way"
  !(ways[0].valid & ways[1].valid & ways[0].line = ways[1].line);

invariant "an open entry is the only open entry of its line"
  forall e: Entry do
    forall f: Entry do
      (e != f & mmt[e].state != Free & mmt[f].state != Free & mmt[e].open & mmt[f].open)
      -> mmt[e].line != mmt[f].line
    end
  end;

invariant "an open entry's line is not installed"
  forall e: Entry do
    forall w: Way do
      (mmt[e].state != Free & mmt[e].open & ways[w].valid) -> ways[w].line != mmt[e].line
    end
  end;

invariant "a waiter waits on an entry of its own line"
  forall i: LookupId do
    lookups[i].state = Waiting
    -> (mmt[lookups[i].entry].state != Free & mmt[lookups[i].entry].line = lookups[i].line)
  end;

invariant "fill buffers are conserved"
  fill_credits + credit_messages + fill_count
  + (buffers[0].full ? 1 : 0) + (buffers[1].full ? 1 : 0) = FILL_BUFFERS;

-- Progress

liveness "every lookup finishes"
  forall i: LookupId do lookups[i].state = Idle end;
