-- Map protocol of one slice, at the level of messages

const
  KEY_COUNT: 3;
  SLOT_COUNT: 2;
  ENTRY_COUNT: 3;
  PROBE_LENGTH: 2;
  ROW_COUNT: 1;
  VALUE_COUNT: 2;
  LOAD_VALUE: 1;
  REQUEST_CREDITS: 2;
  WRITE_BUFFER_DEPTH: 1;

type
  key_t: 0..KEY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  row_t: 0..ROW_COUNT-1;
  value_t: 0..VALUE_COUNT-1;
  progress_t: 0..ROW_COUNT;
  beats_t: 0..ROW_COUNT+1;
  block_t: array [row_t] of value_t;

  entry_state_t: enum {ENTRY_EMPTY, ENTRY_TOMBSTONE, ENTRY_OCCUPIED};
  entry_r: record
    state: entry_state_t;
    key: key_t;
    slot: slot_t;
  end;

  slot_r: record
    used: boolean;
    key: key_t;
    entry: entry_t;
  end;

  cache_r: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;

  kind_t: enum {NONE, UPDATE, QUERY, READ, EVICT, LOAD};
  result_t: enum {PENDING, HIT, MISS};
  phase_t: enum {SEARCH, CLEARING, ISSUE};
  status_t: enum {OK, EMPTY, PRESENT, FULL};
  beat_t: enum {KEY_BEAT, ROW_BEAT};

  compare_r: record
    kind: kind_t;
    key: key_t;
    row: row_t;
    slot: slot_t;
    result: result_t;
  end;

  lookup_r: record
    kind: kind_t;
    key: key_t;
    row: row_t;
    slot: slot_t;
    phase: phase_t;
  end;

  update_r: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
    row: row_t;
    expected: value_t;
  end;

  clear_r: record
    valid: boolean;
    slot: slot_t;
  end;

  job_r: record
    kind: kind_t;
    status: status_t;
    key: key_t;
    slot: slot_t;
    snapshot: block_t;
    progress: progress_t;
  end;

  agent_r: record
    kind: kind_t;
    sent: beats_t;
  end;

  request_index_t: 0..REQUEST_CREDITS-1;
  request_count_t: 0..REQUEST_CREDITS;
  write_index_t: 0..WRITE_BUFFER_DEPTH-1;
  write_count_t: 0..WRITE_BUFFER_DEPTH;

  probe_r: record
    found: boolean;
    placed: boolean;
    entry: entry_t;
  end;

var
  -- map
  table: array [entry_t] of entry_r;
  slots: array [slot_t] of slot_r;
  cache: cache_r;

  -- lookup pipeline
  compare: compare_r;
  lookup: lookup_r;

  -- bank side
  bank: array [slot_t] of block_t;
  update: update_r;
  block_clear: clear_r;

  -- page engine
  jobs: array [request_index_t] of job_r;
  job_count: request_count_t;
  write_buffer: array [write_index_t] of beat_t;
  write_count: write_count_t;

  -- DMA, in request order
  agent: array [request_index_t] of agent_r;
  agent_count: request_count_t;

  -- block contents in processing order, defined for used slots
  reference: array [slot_t] of block_t;

-- Keys 0 and 1 share index 0, and key 2 starts at index 1, inside their
-- probe window.
function home(key: key_t): entry_t;
begin
  if key = 2 then
    return 1;
  end;
  return 0;
end;

function next_value(value: value_t): value_t;
begin
  return (value + 1) % VALUE_COUNT;
end;

function probe(key: key_t): probe_r;
var
  result: probe_r;
  index: entry_t;
  step: 0..PROBE_LENGTH;
begin
  result.found := false;
  result.placed := false;
  undefine result.entry;
  step := 0;
  while step < PROBE_LENGTH do
    index := (home(key) + step) % ENTRY_COUNT;
    switch table[index].state
    case ENTRY_EMPTY:
      if !result.placed then
        result.placed := true;
        result.entry := index;
      end;
      return result;
    case ENTRY_TOMBSTONE:
      if !result.placed then
        result.placed := true;
        result.entry := index;
      end;
    case ENTRY_OCCUPIED:
      if table[index].key = key then
        result.found := true;
        result.entry := index;
        return result;
      end;
    end;
    step := step + 1;
  end;
  return result;
end;

function key_found(key: key_t): boolean;
var
  result: probe_r;
begin
  result := probe(key);
  return result.found;
end;

function key_placed(key: key_t): boolean;
var
  result: probe_r;
begin
  result := probe(key);
  return result.placed;
end;

function key_entry(key: key_t): entry_t;
var
  result: probe_r;
begin
  result := probe(key);
  return result.entry;
end;

function has_free_slot(): boolean;
begin
  return exists s: slot_t do !slots[s].used end;
end;

function lowest_free_slot(): slot_t;
begin
  for s: slot_t do
    if !slots[s].used then
      return s;
    end;
  end;
  error "no free slot";
end;

function busy(slot: slot_t): boolean;
begin
  return exists j: request_index_t do
    j < job_count & (jobs[j].kind = READ | jobs[j].kind = LOAD)
    & jobs[j].status = OK & jobs[j].slot = slot
  end;
end;

function reading_out(slot: slot_t): boolean;
begin
  return exists j: request_index_t do
    j < job_count & jobs[j].kind = EVICT & jobs[j].status = OK
    & jobs[j].slot = slot
  end;
end;

function evicted_by(slot: slot_t; key: key_t): boolean;
begin
  return exists j: request_index_t do
    j < job_count & jobs[j].kind = EVICT & jobs[j].status = OK
    & jobs[j].slot = slot & jobs[j].key = key
  end;
end;

-- an earlier LOAD still takes rows from the write buffer
function rows_owed(): boolean;
begin
  return exists j: request_index_t do
    j < job_count & jobs[j].kind = LOAD & jobs[j].progress < ROW_COUNT
  end;
end;

procedure allocate(key: key_t; entry: entry_t; slot: slot_t);
begin
  table[entry].state := ENTRY_OCCUPIED;
  table[entry].key := key;
  table[entry].slot := slot;
  slots[slot].used := true;
  slots[slot].key := key;
  slots[slot].entry := entry;
end;

procedure add_job(kind: kind_t; status: status_t);
begin
  assert job_count < REQUEST_CREDITS "job queue overflow";
  undefine jobs[job_count];
  jobs[job_count].kind := kind;
  jobs[job_count].status := status;
  jobs[job_count].progress := 0;
  job_count := job_count + 1;
end;

procedure retire_job();
begin
  for j: request_index_t do
    if j + 1 < job_count then
      jobs[j] := jobs[j + 1];
    end;
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure pop_write_buffer();
begin
  for i: write_index_t do
    if i + 1 < write_count then
      write_buffer[i] := write_buffer[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_buffer[write_count];
end;

-- DMA side: every response beat must be one that the oldest request expects
procedure response_beat(status: status_t; last: boolean);
var
  head: agent_r;
begin
  assert agent_count > 0 "response with no request outstanding";
  head := agent[0];
  switch head.kind
  case QUERY:
    assert status = OK & last "QUERY response is one OK beat";
  case READ, EVICT:
    assert status = OK | (status = EMPTY & last) "READ or EVICT response";
  case LOAD:
    assert status != EMPTY & last "LOAD response is one status beat";
    assert head.sent = ROW_COUNT + 1 "LOAD response before its rows were sent";
  else
    error "response for an unknown request";
  end;
  if last then
    for j: request_index_t do
      if j + 1 < agent_count then
        agent[j] := agent[j + 1];
      end;
    end;
    agent_count := agent_count - 1;
    undefine agent[agent_count];
  end;
end;

procedure clear_compare();
begin
  undefine compare;
  compare.kind := NONE;
end;

procedure clear_lookup();
begin
  undefine lookup;
  lookup.kind := NONE;
end;

startstate "reset"
begin
  for e: entry_t do
    undefine table[e];
    table[e].state := ENTRY_EMPTY;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].used := false;
  end;

  -- Banks are not cleared by reset. A free slot's rows are left undefined,
  -- so reading a block that was never cleared or loaded is an error.
  undefine bank;
  undefine reference;
  undefine cache;
  cache.valid := false;
  clear_compare();
  clear_lookup();
  undefine update;
  update.valid := false;
  undefine block_clear;
  block_clear.valid := false;
  undefine jobs;
  job_count := 0;
  undefine write_buffer;
  write_count := 0;
  undefine agent;
  agent_count := 0;
end;

-- Steps and requests arrive

ruleset key: key_t; row: row_t do
  rule "step reaches lookup"
    compare.kind = NONE
  ==>
  begin
    compare.kind := UPDATE;
    compare.key := key;
    compare.row := row;
    compare.result := PENDING;
  end;
end;

-- A request waiting in the request queue has no effect on the map, so it
-- is issued straight into the compare stage while a credit is free.
ruleset kind: kind_t; slot: slot_t do
  rule "request reaches lookup"
    (kind = QUERY | kind = READ | kind = EVICT)
    & compare.kind = NONE & agent_count < REQUEST_CREDITS
  ==>
  begin
    compare.kind := kind;
    compare.slot := slot;
    agent[agent_count].kind := kind;
    agent[agent_count].sent := 0;
    agent_count := agent_count + 1;
  end;
end;

ruleset key: key_t do
  rule "LOAD reaches lookup"
    compare.kind = NONE & agent_count < REQUEST_CREDITS
  ==>
  begin
    compare.kind := LOAD;
    compare.key := key;
    agent[agent_count].kind := LOAD;
    agent[agent_count].sent := 0;
    agent_count := agent_count + 1;
  end;
end;

rule "DMA sends a LOAD beat"
  write_count < WRITE_BUFFER_DEPTH
  & exists j: request_index_t do
      j < agent_count & agent[j].kind = LOAD & agent[j].sent <= ROW_COUNT
    end
==>
var
  found: boolean;
begin
  found := false;
  for j: request_index_t do
    if !found & j < agent_count then
      if agent[j].kind = LOAD & agent[j].sent <= ROW_COUNT then
        found := true;
        if agent[j].sent = 0 then
          write_buffer[write_count] := KEY_BEAT;
        else
          write_buffer[write_count] := ROW_BEAT;
        end;
        write_count := write_count + 1;
        agent[j].sent := agent[j].sent + 1;
      end;
    end;
  end;
end;

-- Cache compare, one step ahead of the lookup stage

rule "cache compare"
  compare.kind = UPDATE & compare.result = PENDING
==>
begin
  if cache.valid & cache.key = compare.key then
    compare.result := HIT;
    compare.slot := cache.slot;
  else
    compare.result := MISS;
  end;
end;

rule "lookup takes the next item"
  lookup.kind = NONE & compare.kind != NONE
  & (compare.kind != UPDATE | compare.result != PENDING)
==>
begin
  lookup.kind := compare.kind;
  if compare.kind = UPDATE | compare.kind = LOAD then
    lookup.key := compare.key;
  end;
  if compare.kind = UPDATE then
    lookup.row := compare.row;
    if compare.result = HIT then
      lookup.slot := compare.slot;
      lookup.phase := ISSUE;
    else
      lookup.phase := SEARCH;
    end;
  end;
  if compare.kind = QUERY | compare.kind = READ | compare.kind = EVICT then
    lookup.slot := compare.slot;
  end;
  clear_compare();
end;

-- UPDATE at the lookup stage

rule "lookup finds the key"
  lookup.kind = UPDATE & lookup.phase = SEARCH
  & key_found(lookup.key)
==>
var
  slot: slot_t;
begin
  slot := table[key_entry(lookup.key)].slot;
  cache.valid := true;
  cache.key := lookup.key;
  cache.slot := slot;
  lookup.slot := slot;
  lookup.phase := ISSUE;
end;

rule "lookup drops the step"
  lookup.kind = UPDATE & lookup.phase = SEARCH
  & !key_found(lookup.key)
  & (!has_free_slot() | !key_placed(lookup.key))
==>
begin
  clear_lookup();
end;

rule "lookup allocates a block"
  lookup.kind = UPDATE & lookup.phase = SEARCH
  & !key_found(lookup.key)
  & has_free_slot() & key_placed(lookup.key)
  & !reading_out(lowest_free_slot())
==>
var
  slot: slot_t;
begin
  slot := lowest_free_slot();
  allocate(lookup.key, key_entry(lookup.key), slot);
  cache.valid := true;
  cache.key := lookup.key;
  cache.slot := slot;
  for r: row_t do
    reference[slot][r] := 0;
  end;
  assert !block_clear.valid "second clear in flight";
  block_clear.valid := true;
  block_clear.slot := slot;
  lookup.slot := slot;
  lookup.phase := CLEARING;
end;

rule "lookup issues the update"
  lookup.kind = UPDATE & lookup.phase = ISSUE
  & !busy(lookup.slot) & !update.valid
==>
var
  slot: slot_t;
  row: row_t;
begin
  slot := lookup.slot;
  row := lookup.row;
  assert slots[slot].used & slots[slot].key = lookup.key "update issued to a slot that its key does not own";
  reference[slot][row] := next_value(reference[slot][row]);
  update.valid := true;
  update.key := lookup.key;
  update.slot := slot;
  update.row := row;
  update.expected := reference[slot][row];
  clear_lookup();
end;

-- Paging requests take effect at the lookup stage

rule "lookup takes QUERY"
  lookup.kind = QUERY
==>
begin
  add_job(QUERY, OK);
  clear_lookup();
end;

rule "lookup takes READ"
  lookup.kind = READ
==>
var
  slot: slot_t;
begin
  slot := lookup.slot;
  if slots[slot].used then
    add_job(READ, OK);
    jobs[job_count - 1].slot := slot;
    jobs[job_count - 1].key := slots[slot].key;
    jobs[job_count - 1].snapshot := reference[slot];
  else
    add_job(READ, EMPTY);
  end;
  clear_lookup();
end;

rule "lookup takes EVICT"
  lookup.kind = EVICT
==>
var
  slot: slot_t;
  entry: entry_t;
begin
  slot := lookup.slot;
  if slots[slot].used then
    add_job(EVICT, OK);
    jobs[job_count - 1].slot := slot;
    jobs[job_count - 1].key := slots[slot].key;
    jobs[job_count - 1].snapshot := reference[slot];
    entry := slots[slot].entry;
    undefine table[entry];
    table[entry].state := ENTRY_TOMBSTONE;
    if cache.valid & cache.slot = slot then
      undefine cache;
      cache.valid := false;
    end;

    -- The step behind may already hold a hit on this slot, so it compares
    -- again.
    if compare.kind = UPDATE & compare.result = HIT & compare.slot = slot then
      compare.result := PENDING;
      undefine compare.slot;
    end;
    undefine slots[slot];
    slots[slot].used := false;
    undefine reference[slot];
  else
    add_job(EVICT, EMPTY);
  end;
  clear_lookup();
end;

-- A LOAD may take its key beat only when every earlier LOAD has taken all
-- of its rows, because beats belong to LOADs in request order.
function load_ready(): boolean;
var
  result: probe_r;
begin
  if lookup.kind != LOAD | write_count = 0 | rows_owed() then
    return false;
  end;
  result := probe(lookup.key);
  if result.found | !has_free_slot() | !result.placed then
    return true;
  end;
  return !reading_out(lowest_free_slot());
end;

rule "lookup takes LOAD"
  load_ready()
==>
var
  result: probe_r;
  slot: slot_t;
begin
  if write_buffer[0] != KEY_BEAT then
    error "row beat where LOAD expects its key";
  end;
  pop_write_buffer();
  result := probe(lookup.key);
  if result.found then
    add_job(LOAD, PRESENT);
  elsif !has_free_slot() | !result.placed then
    add_job(LOAD, FULL);
  else
    slot := lowest_free_slot();
    allocate(lookup.key, result.entry, slot);
    for r: row_t do
      reference[slot][r] := LOAD_VALUE;
    end;
    add_job(LOAD, OK);
    jobs[job_count - 1].slot := slot;
  end;
  jobs[job_count - 1].key := lookup.key;
  clear_lookup();
end;

-- Bank side

rule "update completes"
  update.valid
==>
var
  slot: slot_t;
  row: row_t;
begin
  slot := update.slot;
  row := update.row;
  assert (slots[slot].used & slots[slot].key = update.key)
         | evicted_by(slot, update.key)
    "update written to a slot that its block no longer owns";
  assert !isundefined(bank[slot][row]) "update of a row that was never cleared or loaded";
  bank[slot][row] := next_value(bank[slot][row]);
  assert bank[slot][row] = update.expected "update did not read the latest value";
  undefine update;
  update.valid := false;
end;

rule "clear completes"
  block_clear.valid
==>
var
  slot: slot_t;
begin
  slot := block_clear.slot;
  assert slots[slot].used "clear of a free slot";
  for r: row_t do
    bank[slot][r] := 0;
  end;
  undefine block_clear;
  block_clear.valid := false;
  if lookup.kind = UPDATE & lookup.phase = CLEARING & lookup.slot = slot then
    lookup.phase := ISSUE;
  else
    error "clear done with no step waiting for it";
  end;
end;

-- Page engine, one job at a time in request order

rule "page engine answers"
  job_count > 0
  & (jobs[0].kind = QUERY | jobs[0].status = EMPTY)
==>
begin
  response_beat(jobs[0].status, true);
  retire_job();
end;

rule "page engine reads a row"
  job_count > 0
  & (jobs[0].kind = READ | jobs[0].kind = EVICT)
  & jobs[0].status = OK
  & !(update.valid & update.slot = jobs[0].slot)
==>
var
  slot: slot_t;
  row: row_t;
begin
  slot := jobs[0].slot;
  row := jobs[0].progress;
  if jobs[0].kind = READ then
    assert (slots[slot].used & slots[slot].key = jobs[0].key)
           | evicted_by(slot, jobs[0].key)
      "READ of a slot that changed owner";
  else
    assert !slots[slot].used "EVICT readout of a reused slot";
  end;
  assert !isundefined(bank[slot][row]) "readout of a row that was never cleared or loaded";
  assert bank[slot][row] = jobs[0].snapshot[row] "readout differs from the block where the request took effect";
  jobs[0].progress := row + 1;
  if row + 1 = ROW_COUNT then
    response_beat(OK, true);
    if jobs[0].kind = EVICT then
      undefine bank[slot];
    end;
    retire_job();
  else
    response_beat(OK, false);
  end;
end;

rule "page engine takes a LOAD row"
  job_count > 0 & jobs[0].kind = LOAD & jobs[0].progress < ROW_COUNT
  & write_count > 0
==>
var
  row: row_t;
begin
  if write_buffer[0] != ROW_BEAT then
    error "key beat where LOAD expects a row";
  end;
  pop_write_buffer();
  row := jobs[0].progress;
  if jobs[0].status = OK then
    assert (slots[jobs[0].slot].used & slots[jobs[0].slot].key = jobs[0].key)
           | evicted_by(jobs[0].slot, jobs[0].key)
      "LOAD row to a slot that changed owner";
    bank[jobs[0].slot][row] := LOAD_VALUE;
  end;
  jobs[0].progress := row + 1;
end;

rule "page engine answers LOAD"
  job_count > 0 & jobs[0].kind = LOAD & jobs[0].progress = ROW_COUNT
==>
begin
  response_beat(jobs[0].status, true);
  retire_job();
end;

-- Map consistency

invariant "one entry per key"
  forall a: entry_t do forall b: entry_t do
    (a != b & table[a].state = ENTRY_OCCUPIED & table[b].state = ENTRY_OCCUPIED)
    -> table[a].key != table[b].key
  end end;

invariant "entry and slot agree"
  forall e: entry_t do
    table[e].state = ENTRY_OCCUPIED
    -> (slots[table[e].slot].used & slots[table[e].slot].key = table[e].key
        & slots[table[e].slot].entry = e)
  end
  & forall s: slot_t do
    slots[s].used
    -> (table[slots[s].entry].state = ENTRY_OCCUPIED & table[slots[s].entry].slot = s)
  end;

invariant "entry reachable by its probe"
  forall e: entry_t do
    table[e].state = ENTRY_OCCUPIED
    -> exists i: 0..PROBE_LENGTH-1 do
         (home(table[e].key) + i) % ENTRY_COUNT = e
         & forall j: 0..PROBE_LENGTH-1 do
             j < i -> table[(home(table[e].key) + j) % ENTRY_COUNT].state != ENTRY_EMPTY
           end
       end
  end;

invariant "cache agrees with the table"
  cache.valid
  -> (slots[cache.slot].used & slots[cache.slot].key = cache.key);

invariant "bank holds the block when nothing is in flight"
  forall s: slot_t do
    (slots[s].used & !busy(s) & !(update.valid & update.slot = s)
     & !(block_clear.valid & block_clear.slot = s))
    -> bank[s] = reference[s]
  end;

-- Collisions the model must reach

cover "step dropped with no free slot"
  lookup.kind = UPDATE & lookup.phase = SEARCH & !key_found(lookup.key)
  & !has_free_slot();
cover "allocation waits for a readout"
  lookup.kind = UPDATE & lookup.phase = SEARCH & !key_found(lookup.key)
  & has_free_slot() & key_placed(lookup.key) & reading_out(lowest_free_slot());
cover "LOAD waits for a readout"
  lookup.kind = LOAD & write_count > 0 & !rows_owed() & !load_ready();
cover "step waits for a busy slot"
  lookup.kind = UPDATE & lookup.phase = ISSUE & busy(lookup.slot);
cover "EVICT waits for an update"
  job_count > 0 & jobs[0].kind = EVICT & jobs[0].status = OK
  & update.valid & update.slot = jobs[0].slot;
cover "READ waits for an update"
  job_count > 0 & jobs[0].kind = READ & jobs[0].status = OK
  & update.valid & update.slot = jobs[0].slot;
cover "insertion at a tombstone"
  lookup.kind = UPDATE & lookup.phase = SEARCH & !key_found(lookup.key)
  & key_placed(lookup.key)
  & table[key_entry(lookup.key)].state = ENTRY_TOMBSTONE;
cover "LOAD finds its key"
  job_count > 0 & jobs[0].kind = LOAD & jobs[0].status = PRESENT;
cover "LOAD finds the shard full"
  job_count > 0 & jobs[0].kind = LOAD & jobs[0].status = FULL;
cover "hit taken before an EVICT"
  compare.kind = UPDATE & compare.result = HIT & lookup.kind = EVICT
  & lookup.slot = compare.slot;

-- No request or step is stuck for good
liveness "map drains"
  compare.kind = NONE & lookup.kind = NONE & agent_count = 0
  & !update.valid & !block_clear.valid;
