-- Update pipeline of one slice, cycle by cycle, with its open words

-- The RTL keeps four open words. With four, a write-back needs a fifth
-- word, and that model does not finish in the time we allow, so the run
-- uses three open words over four words (two blocks of two rows). The
-- logic is the same for any count, and with three a word can be replaced
-- sooner after its last use, which tightens the replacement hazards.
-- For the same reason a run offers either FENCE steps or steps to a
-- second voxel of word 0, and run.sh runs the model both ways.
const
  SLOT_COUNT: 2;
  ROW_COUNT: 2;
  WORD_COUNT: 4;
  ENTRY_COUNT: 3;
  VOXEL_COUNT: 2;
  IDLE_LIMIT: 8;
  FENCE_STEPS: false;
  SECOND_VOXEL: true;

type
  key_t: scalarset(2);
  slot_t: 0..SLOT_COUNT-1;
  row_t: 0..ROW_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  voxel_t: 0..VOXEL_COUNT-1;
  idle_t: 0..IDLE_LIMIT;
  rank_t: 0..255;

  kind_t: enum {BUBBLE, UPDATE, FENCE};

  lookup_r: record
    kind: kind_t;
    key: key_t;
    row: row_t;
    voxel: voxel_t;
    found: boolean;
  end;

  -- A step in R, X, U1, U2 or U3. Voxel 0 of every word carries data, and
  -- a tracked step is one to it. Word 0 is also updated in voxel 1, which
  -- carries none. Every copy of a tracked voxel holds a flag that says
  -- whether it is the latest value: on a miss the bank data up to U1, and
  -- the result of a tracked step after it. A late step is a tracked step
  -- issued after a READ or EVICT of its slot took effect.
  stage_r: record
    valid: boolean;
    word: word_t;
    voxel: voxel_t;
    slot: slot_t;
    tracked: boolean;
    late: boolean;
    entry: entry_t;
    miss: boolean;
    victim_valid: boolean;
    victim_word: word_t;
    latest: boolean;
  end;

  -- The held word is the one whose data the entry has. After a
  -- replacement it stays the old word until the fill.
  entry_r: record
    valid: boolean;
    word: word_t;
    dirty: boolean;
    filling: boolean;
    fenced: boolean;
    rank: entry_t;
    held: word_t;
    latest: boolean;
  end;

  owner_r: record
    used: boolean;
    key: key_t;
  end;

  request_kind_t: enum {NO_REQUEST, READ, EVICT, LOAD};
  request_phase_t: enum {DRAINING, READING, WRITING};
  request_r: record
    kind: request_kind_t;
    phase: request_phase_t;
    slot: slot_t;
    row: row_t;
    claim: boolean;
    overtaken: boolean;
  end;

  slice_r: record
    -- lookup stage and slot table
    lookup: lookup_r;
    retire_pending: boolean;
    owners: array [slot_t] of owner_r;
    clearing: array [row_t] of boolean;
    clear_slot: slot_t;

    -- pipeline registers
    r: stage_r;
    x: stage_r;
    u1: stage_r;
    u2: stage_r;
    u3: stage_r;

    -- open words, with the replacement order kept twice: the ranks as the
    -- RTL keeps them, and a list from most to least recently used
    entries: array [entry_t] of entry_r;
    recency: array [entry_t] of entry_t;
    flush_pending: boolean;
    flush_entry: entry_t;
    flush_word: word_t;
    idle_count: idle_t;

    request: request_r;

    -- bank copy of each word, undefined while no block holds it
    bank: array [word_t] of boolean;
  end;

  -- Decisions of one cycle, all taken from the registers
  signals_r: record
    update_valid: boolean;
    word: word_t;
    hit: boolean;
    hit_entry: entry_t;
    victim_entry: entry_t;
    victim_writeback: boolean;
    page_claim: boolean;
    page_write: boolean;
    flush_valid: boolean;
    writeback_valid: boolean;
    writeback_word: word_t;
    writeback_entry: entry_t;
    same_voxel: boolean;
    stale_read: boolean;
    bank_conflict: boolean;
    issued: boolean;
    read_blocked: boolean;
    fence_flush: boolean;
    pipe_idle: boolean;
  end;

var
  slice: slice_r;

function slot_of(word: word_t): slot_t;
begin
  return word / ROW_COUNT;
end;

-- Row r of every block sits in bank r
function bank_of(word: word_t): row_t;
begin
  return word % ROW_COUNT;
end;

function word_of(slot: slot_t; row: row_t): word_t;
begin
  return slot * ROW_COUNT + row;
end;

function draining(var s: slice_r): boolean;
begin
  return s.request.kind != NO_REQUEST & s.request.phase = DRAINING;
end;

function reading(var s: slice_r): boolean;
begin
  return s.request.kind != NO_REQUEST & s.request.phase = READING;
end;

function busy(var s: slice_r; slot: slot_t): boolean;
begin
  return ((s.request.kind = READ)
          | (s.request.kind = LOAD & s.request.phase = WRITING))
         & s.request.slot = slot;
end;

function reading_out(var s: slice_r; slot: slot_t): boolean;
begin
  return s.request.kind = EVICT & s.request.slot = slot;
end;

function owned(var s: slice_r; key: key_t): boolean;
begin
  return exists slot: slot_t do
    s.owners[slot].used & s.owners[slot].key = key
  end;
end;

function slot_of_key(var s: slice_r; key: key_t): slot_t;
begin
  for slot: slot_t do
    if s.owners[slot].used & s.owners[slot].key = key then
      return slot;
    end;
  end;
  error "key owns no slot";
end;

function lowest_free_slot(var s: slice_r): slot_t;
begin
  for slot: slot_t do
    if !s.owners[slot].used then
      return slot;
    end;
  end;
  error "no free slot";
end;

function has_block(var s: slice_r; slot: slot_t): boolean;
begin
  return s.owners[slot].used | reading_out(s, slot);
end;

function clear_done(var s: slice_r): boolean;
begin
  return forall b: row_t do !s.clearing[b] end;
end;

function victim_in_flight(stage: stage_r; word: word_t): boolean;
begin
  return stage.valid & stage.miss & stage.victim_valid
         & stage.victim_word = word;
end;

function open_word(var s: slice_r; word: word_t): boolean;
begin
  return exists e: entry_t do
    s.entries[e].valid & s.entries[e].word = word
  end;
end;

function in_use(var s: slice_r; word: word_t): boolean;
begin
  return open_word(s, word) | victim_in_flight(s.r, word)
         | victim_in_flight(s.x, word) | victim_in_flight(s.u1, word);
end;

function stage_in_slot(stage: stage_r; slot: slot_t): boolean;
begin
  return stage.valid & stage.slot = slot;
end;

function victim_in_slot(stage: stage_r; slot: slot_t): boolean;
begin
  return stage.valid & stage.miss & stage.victim_valid
         & slot_of(stage.victim_word) = slot;
end;

function tracked_to(stage: stage_r; word: word_t): boolean;
begin
  return stage.valid & stage.tracked & stage.word = word;
end;

-- No step of the slot past lookup, no victim of it on its way to the bank
-- and no dirty open word of it, so its rows can be read out
function slot_quiet(var s: slice_r; slot: slot_t): boolean;
begin
  return !stage_in_slot(s.r, slot) & !stage_in_slot(s.x, slot)
         & !stage_in_slot(s.u1, slot) & !stage_in_slot(s.u2, slot)
         & !stage_in_slot(s.u3, slot)
         & !victim_in_slot(s.r, slot) & !victim_in_slot(s.x, slot)
         & !victim_in_slot(s.u1, slot)
         & forall e: entry_t do
             !(s.entries[e].valid & s.entries[e].dirty & !s.entries[e].filling
               & slot_of(s.entries[e].word) = slot)
           end;
end;

procedure evaluate(var s: slice_r; var g: signals_r);
var
  slot: slot_t;
  free_found: boolean;
begin
  undefine g;
  g.update_valid := false;
  g.hit := false;
  g.same_voxel := false;
  g.stale_read := false;
  g.bank_conflict := false;
  g.issued := false;
  g.read_blocked := false;

  if s.lookup.kind = UPDATE & s.lookup.found then
    slot := slot_of_key(s, s.lookup.key);
    g.word := word_of(slot, s.lookup.row);
    g.update_valid := !busy(s, slot);
  end;

  -- Open-word hit, else the free entry of lowest index, else the least
  -- recently used entry
  if g.update_valid then
    for e: entry_t do
      if s.entries[e].valid & s.entries[e].word = g.word then
        g.hit := true;
        g.hit_entry := e;
      end;
    end;
  end;

  free_found := false;
  for e: entry_t do
    if !free_found & !s.entries[e].valid then
      g.victim_entry := e;
      free_found := true;
    end;
  end;
  if !free_found then
    for e: entry_t do
      if s.entries[e].rank = ENTRY_COUNT - 1 then
        g.victim_entry := e;
      end;
    end;
  end;

  -- Write-back of the victim of the step in U1, else a flush. Flushes
  -- yield to paging, and paging yields to victims.
  g.victim_writeback := s.u1.valid & s.u1.miss & s.u1.victim_valid
                        & s.entries[s.u1.entry].dirty;
  g.page_claim := reading(s) & s.request.claim;
  g.page_write := s.request.kind = LOAD & s.request.phase = WRITING;
  g.flush_valid := s.flush_pending & !g.victim_writeback
                   & !g.page_claim & !g.page_write;
  g.writeback_valid := g.victim_writeback | g.flush_valid;
  if g.victim_writeback then
    g.writeback_word := s.u1.victim_word;
    g.writeback_entry := s.u1.entry;
  elsif g.flush_valid then
    g.writeback_word := s.flush_word;
    g.writeback_entry := s.flush_entry;
  end;

  -- Issue
  if g.update_valid then
    g.same_voxel := (s.r.valid & s.r.word = g.word & s.r.voxel = s.lookup.voxel)
                    | (s.x.valid & s.x.word = g.word & s.x.voxel = s.lookup.voxel);
    g.stale_read := victim_in_flight(s.r, g.word)
                    | victim_in_flight(s.x, g.word)
                    | victim_in_flight(s.u1, g.word);
    g.bank_conflict := (g.writeback_valid & bank_of(g.writeback_word) = s.lookup.row)
                       | (g.page_write & s.request.row = s.lookup.row);
    g.issued := !g.same_voxel
                & (g.hit | (!g.stale_read & !g.bank_conflict & !g.page_claim));
    g.read_blocked := !g.same_voxel & !g.hit & !g.stale_read
                      & !g.bank_conflict & g.page_claim;
  end;

  g.fence_flush := s.lookup.kind = FENCE;
  g.pipe_idle := s.lookup.kind = BUBBLE & !s.r.valid & !s.x.valid
                 & !s.u1.valid & !s.u2.valid & !s.u3.valid;
end;

function lookup_frees(var s: slice_r): boolean;
var
  g: signals_r;
begin
  if s.lookup.kind != UPDATE then
    return true;
  end;
  evaluate(s, g);
  return g.issued;
end;

function flush_candidate(var s: slice_r; var g: signals_r; e: entry_t): boolean;
begin
  return s.entries[e].valid & s.entries[e].dirty & !s.entries[e].filling
         & !(g.flush_valid & s.flush_entry = e)
         & (s.entries[e].fenced | s.idle_count = IDLE_LIMIT
            | (draining(s) & slot_of(s.entries[e].word) = s.request.slot));
end;

procedure empty_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure end_request(var s: slice_r);
begin
  undefine s.request;
  s.request.kind := NO_REQUEST;
end;

procedure go_stale(var stage: stage_r; word: word_t);
begin
  if stage.valid & !isundefined(stage.latest) & stage.word = word then
    stage.latest := false;
  end;
end;

-- One clock edge. The next step or paging request is an input and enters
-- lookup at the edge. A paging request waits for an empty lookup stage and
-- for the cycle after the last retirement, and it is offered only then.
procedure clock(var s: slice_r; step: kind_t; key: key_t; row: row_t;
                voxel: voxel_t; request: request_kind_t;
                request_slot: slot_t);
var
  g: signals_r;
  n: slice_r;
  granted: array [row_t] of boolean;
  reserved: boolean;
  launched: boolean;
  start_reading: boolean;
  invalidate: boolean;
  invalidate_slot: slot_t;
  word: word_t;
  slot: slot_t;
  bank: row_t;
  access: entry_t;
  victim: entry_t;
  position: entry_t;
begin
  evaluate(s, g);
  n := s;
  for b: row_t do
    granted[b] := false;
  end;
  launched := false;
  start_reading := false;
  invalidate := false;

  -- Bank grants: write-back, update read, paging, clear

  if g.writeback_valid then
    word := g.writeback_word;
    bank := bank_of(word);
    granted[bank] := true;
    assert has_block(s, slot_of(word)) "write-back to a slot that has no block";
    assert !isundefined(s.entries[g.writeback_entry].held)
           & s.entries[g.writeback_entry].held = word
      "write-back of data that belongs to another word";
    n.bank[word] := s.entries[g.writeback_entry].latest;
  end;

  if g.issued & !g.hit then
    bank := bank_of(g.word);
    assert !granted[bank] "two accesses to one bank";
    granted[bank] := true;
    assert !(s.clearing[bank] & s.clear_slot = slot_of(g.word)) "read of a word before its clear";
    assert !isundefined(s.bank[g.word]) & s.bank[g.word]
      "read of a word whose write-back has not reached the bank";
  end;

  if g.page_write then
    bank := s.request.row;
    word := word_of(s.request.slot, s.request.row);
    if !(g.victim_writeback & bank_of(s.u1.victim_word) = bank) then
      assert !granted[bank] "two accesses to one bank";
      granted[bank] := true;
      assert !in_use(s, word) "LOAD row written to a word in use";
      n.bank[word] := true;
      if s.request.row = ROW_COUNT - 1 then
        end_request(n);
      else
        n.request.row := s.request.row + 1;
      end;
    end;
  end;

  if g.page_claim then
    bank := s.request.row;
    word := word_of(s.request.slot, s.request.row);
    if !(g.victim_writeback & bank_of(s.u1.victim_word) = bank) then
      assert !granted[bank] "two accesses to one bank";
      granted[bank] := true;
      launched := true;
      assert !isundefined(s.bank[word]) & s.bank[word] & !s.request.overtaken
        "readout differs from the block where the request took effect";
    end;
  end;

  for b: row_t do
    if s.clearing[b] then
      reserved := (g.writeback_valid & bank_of(g.writeback_word) = b)
                  | (g.page_claim & s.request.row = b)
                  | (g.page_write & s.request.row = b)
                  | (g.update_valid & s.lookup.row = b);
      if !reserved then
        assert !granted[b] "two accesses to one bank";
        granted[b] := true;
        word := word_of(s.clear_slot, b);
        assert !in_use(s, word) "clear of a word in use";
        n.bank[word] := true;
        n.clearing[b] := false;
      end;
    end;
  end;
  if clear_done(n) then
    undefine n.clear_slot;
  end;

  -- Paging requests take effect at lookup, between two steps. A READ or
  -- EVICT whose slot is quiet starts its readout at once, otherwise it
  -- drains the slot first.

  switch request
  case READ, EVICT:
    assert s.owners[request_slot].used "request for a free slot";
    n.request.kind := request;
    n.request.slot := request_slot;
    n.request.overtaken := false;
    if request = EVICT then
      undefine n.owners[request_slot];
      n.owners[request_slot].used := false;
    end;
    if slot_quiet(s, request_slot) then
      start_reading := true;
    else
      n.request.phase := DRAINING;
    end;
  case LOAD:
    slot := lowest_free_slot(s);
    assert !reading_out(s, slot) "LOAD overlaps a readout";
    n.owners[slot].used := true;
    n.owners[slot].key := key;
    n.request.kind := LOAD;
    n.request.phase := WRITING;
    n.request.slot := slot;
    n.request.row := 0;
  else
    if draining(s) & slot_quiet(s, s.request.slot) then
      start_reading := true;
    end;
  end;

  if start_reading then
    n.request.phase := READING;
    n.request.row := 0;
    n.request.claim := !g.read_blocked;
    if n.request.kind = EVICT then
      invalidate := true;
      invalidate_slot := n.request.slot;
    end;
  elsif reading(s) then
    if launched & s.request.row = ROW_COUNT - 1 then
      if s.request.kind = EVICT then
        for r: row_t do
          undefine n.bank[word_of(s.request.slot, r)];
        end;
      end;
      end_request(n);
    else
      if launched then
        n.request.row := s.request.row + 1;
      end;
      n.request.claim := !g.read_blocked;
    end;
  end;

  -- U1 reads its operand from the bank data on a miss, else from the open
  -- word, and the result becomes the latest value of the voxel

  if s.u1.valid & s.u1.tracked then
    if s.u1.miss then
      assert !isundefined(s.u1.latest) & s.u1.latest "update did not read the latest value";
    else
      assert !isundefined(s.entries[s.u1.entry].held)
             & s.entries[s.u1.entry].held = s.u1.word
        "hit on an entry that holds another word";
      assert s.entries[s.u1.entry].latest "update did not read the latest value";
    end;
    if s.u1.late & (s.request.kind = READ | s.request.kind = EVICT)
       & s.request.slot = s.u1.slot then
      n.request.overtaken := true;
    end;
  end;

  -- Open words: fill, flush, update write, fence marks

  if s.u1.valid & s.u1.miss then
    n.entries[s.u1.entry].filling := false;
    n.entries[s.u1.entry].dirty := false;
    n.entries[s.u1.entry].held := s.u1.word;
    n.entries[s.u1.entry].latest := s.u1.latest;
  end;

  if g.flush_valid then
    n.entries[s.flush_entry].dirty := false;
  end;

  if s.u3.valid then
    assert !(s.u1.valid & s.u1.miss & s.u1.entry = s.u3.entry) "fill overwrites an update";
    n.entries[s.u3.entry].dirty := true;
    if s.u3.tracked then
      assert !isundefined(s.entries[s.u3.entry].held)
             & s.entries[s.u3.entry].held = s.u3.word
        "update written into an entry that holds another word";
      n.entries[s.u3.entry].latest := s.u3.latest;
    end;
  end;

  for e: entry_t do
    n.entries[e].fenced := g.fence_flush
                           | (s.entries[e].fenced & s.entries[e].dirty
                              & !(g.flush_valid & s.flush_entry = e));
  end;

  -- Replacement and recency. The replaced word keeps the entry's data until
  -- the fill, so a flush chosen a cycle earlier still writes it correctly.

  if g.issued then
    if g.hit then
      access := g.hit_entry;
    else
      access := g.victim_entry;
      if s.entries[access].valid then
        assert forall e: entry_t do s.entries[e].valid end
          "open word replaced while an entry is free";
        assert s.recency[ENTRY_COUNT - 1] = access
          "replaced word is not the least recently used";
      end;
      n.entries[access].valid := true;
      n.entries[access].word := g.word;
      n.entries[access].filling := true;
    end;
    for e: entry_t do
      if e = access then
        n.entries[e].rank := 0;
      elsif s.entries[e].rank < s.entries[access].rank then
        n.entries[e].rank := s.entries[e].rank + 1;
      end;
    end;
    position := 0;
    for p: entry_t do
      if s.recency[p] = access then
        position := p;
      end;
    end;
    for p: entry_t do
      if p = 0 then
        n.recency[p] := access;
      elsif p <= position then
        n.recency[p] := s.recency[p - 1];
      end;
    end;
  end;

  -- An EVICT drops the open words of its slot when its readout starts.
  -- A step replacing one of them in that cycle keeps the entry.
  if invalidate then
    for e: entry_t do
      if s.entries[e].valid & slot_of(s.entries[e].word) = invalidate_slot
         & !(g.issued & !g.hit & g.victim_entry = e) then
        assert !s.entries[e].dirty & !s.entries[e].filling "open word of an evicted slot still in use";
        n.entries[e].valid := false;
        undefine n.entries[e].word;
        undefine n.entries[e].held;
        undefine n.entries[e].latest;
      end;
    end;
  end;

  -- A fence mark matters only on a dirty entry
  for e: entry_t do
    if !n.entries[e].dirty then
      n.entries[e].fenced := false;
    end;
  end;

  -- Flush of the next cycle, chosen a cycle ahead

  n.flush_pending := false;
  undefine n.flush_entry;
  undefine n.flush_word;
  for e: entry_t do
    if !n.flush_pending & flush_candidate(s, g, e) then
      n.flush_pending := true;
      n.flush_entry := e;
      n.flush_word := s.entries[e].word;
    end;
  end;

  if !g.pipe_idle then
    n.idle_count := 0;
  elsif s.idle_count < IDLE_LIMIT then
    n.idle_count := s.idle_count + 1;
  end;

  -- The idle count matters only to a dirty word, and a word turns dirty
  -- only in a cycle that restarts the count
  if forall e: entry_t do !n.entries[e].dirty end then
    n.idle_count := 0;
  end;

  -- Pipeline moves

  n.u3 := s.u2;
  n.u2 := s.u1;
  if s.u1.valid then
    undefine n.u2.miss;
    undefine n.u2.victim_valid;
    undefine n.u2.victim_word;
    undefine n.u2.late;
    undefine n.u2.latest;
    if !s.u1.tracked then
      undefine n.u2.word;
    end;
  end;
  n.u1 := s.x;
  if s.x.valid then
    undefine n.u1.voxel;
  end;
  n.x := s.r;
  empty_stage(n.r);
  if g.issued then
    n.r.valid := true;
    n.r.word := g.word;
    if g.word = 0 then
      n.r.voxel := s.lookup.voxel;
    else
      n.r.voxel := 0;
    end;
    n.r.slot := slot_of(g.word);
    n.r.tracked := n.r.voxel = 0;
    if n.r.tracked then
      n.r.late := (s.request.kind = READ | s.request.kind = EVICT)
                  & s.request.slot = n.r.slot;
    end;
    n.r.entry := access;
    n.r.miss := !g.hit;
    if !g.hit then
      victim := g.victim_entry;
      n.r.victim_valid := s.entries[victim].valid;
      if s.entries[victim].valid then
        n.r.victim_word := s.entries[victim].word;
      end;
      n.r.latest := s.bank[g.word];
    end;
  end;

  -- A tracked update in U1 leaves every other copy of its voxel stale
  if s.u1.valid & s.u1.tracked then
    word := s.u1.word;
    if !isundefined(n.bank[word]) then
      n.bank[word] := false;
    end;
    for e: entry_t do
      if !isundefined(n.entries[e].held) & n.entries[e].held = word then
        n.entries[e].latest := false;
      end;
    end;
    go_stale(n.r, word);
    go_stale(n.x, word);
    go_stale(n.u1, word);
    go_stale(n.u3, word);
    n.u2.latest := true;
  end;

  -- Lookup stage. A miss allocates the lowest free slot and clears it
  -- through the bank scheduler, and the step goes on once the clear is done.

  switch s.lookup.kind
  case UPDATE:
    if g.issued then
      undefine n.lookup;
      n.lookup.kind := BUBBLE;
    elsif !s.lookup.found then
      if !owned(s, s.lookup.key) then
        slot := lowest_free_slot(s);
        if !reading_out(s, slot) then
          n.owners[slot].used := true;
          n.owners[slot].key := s.lookup.key;
          n.clear_slot := slot;
          for b: row_t do
            n.clearing[b] := true;
          end;
        end;
      elsif clear_done(s) then
        n.lookup.found := true;
      end;
    end;
  case FENCE:
    undefine n.lookup;
    n.lookup.kind := BUBBLE;
  else
  end;
  n.retire_pending := g.issued | g.fence_flush;

  if step != BUBBLE then
    assert n.lookup.kind = BUBBLE "step entered a full lookup stage";
    n.lookup.kind := step;
    if step = UPDATE then
      n.lookup.key := key;
      n.lookup.row := row;
      n.lookup.voxel := voxel;
      n.lookup.found := owned(s, key);
    end;
  end;

  s := n;
end;

-- Work still to do, weighted so that every idle cycle lowers it. A dirty
-- word waits for a number of idle cycles before its flush, so the count
-- to go is part of the rank while the pipeline is idle.
function stage_rank(stage: stage_r; weight: rank_t): rank_t;
begin
  if stage.valid then
    return weight;
  end;
  return 0;
end;

function rank(var s: slice_r): rank_t;
var
  total: rank_t;
  dirty: boolean;
begin
  total := 0;
  switch s.request.kind
  case READ, EVICT:
    if s.request.phase = DRAINING then
      total := total + 2 * ROW_COUNT + 4;
    else
      total := total + 2 * (ROW_COUNT - s.request.row);
      if !s.request.claim then
        total := total + 1;
      end;
    end;
  case LOAD:
    total := total + 2 * (ROW_COUNT - s.request.row);
  else
  end;
  switch s.lookup.kind
  case UPDATE:
    if s.lookup.found then
      total := total + 20;
    elsif owned(s, s.lookup.key) then
      total := total + 25;
    else
      total := total + 26 + ROW_COUNT;
    end;
  case FENCE:
    total := total + 20;
  else
  end;
  for b: row_t do
    if s.clearing[b] then
      total := total + 1;
    end;
  end;
  total := total + stage_rank(s.r, 13) + stage_rank(s.x, 11)
           + stage_rank(s.u1, 9) + stage_rank(s.u2, 7) + stage_rank(s.u3, 5);
  dirty := false;
  for e: entry_t do
    if s.entries[e].dirty then
      total := total + 2;
      dirty := true;
    end;
  end;
  if s.flush_pending & s.entries[s.flush_entry].dirty then
    total := total - 1;
  end;
  if s.lookup.kind != BUBBLE | s.r.valid | s.x.valid | s.u1.valid
     | s.u2.valid | s.u3.valid then
    total := total + IDLE_LIMIT;
  elsif dirty then
    total := total + IDLE_LIMIT - s.idle_count;
  end;
  return total;
end;

startstate "reset"
begin
  undefine slice;
  slice.lookup.kind := BUBBLE;
  slice.retire_pending := false;
  for slot: slot_t do
    slice.owners[slot].used := false;
  end;
  for b: row_t do
    slice.clearing[b] := false;
  end;
  empty_stage(slice.r);
  empty_stage(slice.x);
  empty_stage(slice.u1);
  empty_stage(slice.u2);
  empty_stage(slice.u3);
  for e: entry_t do
    slice.entries[e].valid := false;
    slice.entries[e].dirty := false;
    slice.entries[e].filling := false;
    slice.entries[e].fenced := false;
    slice.entries[e].rank := e;
    slice.recency[e] := e;
  end;
  slice.flush_pending := false;
  slice.idle_count := 0;
  end_request(slice);
end;

-- Only word 0 is offered in voxel 1
ruleset key: key_t; row: row_t; voxel: voxel_t do
  rule "cycle with an update"
    lookup_frees(slice)
    & (voxel = 0
       | (SECOND_VOXEL
          & (!owned(slice, key) | word_of(slot_of_key(slice, key), row) = 0)))
  ==>
  var
    slot: slot_t;
  begin
    undefine slot;
    clock(slice, UPDATE, key, row, voxel, NO_REQUEST, slot);
  end;
end;

rule "cycle with a FENCE"
  FENCE_STEPS & lookup_frees(slice)
==>
var
  key: key_t;
  row: row_t;
  voxel: voxel_t;
  slot: slot_t;
begin
  undefine key;
  undefine row;
  undefine voxel;
  undefine slot;
  clock(slice, FENCE, key, row, voxel, NO_REQUEST, slot);
end;

-- The idle cycle is enabled in every state, and it must lower the rank of
-- the work left, so the pipeline drains whenever the stream stops.
rule "idle cycle"
  true
==>
var
  key: key_t;
  row: row_t;
  voxel: voxel_t;
  slot: slot_t;
  before: rank_t;
begin
  undefine key;
  undefine row;
  undefine voxel;
  undefine slot;
  before := rank(slice);
  clock(slice, BUBBLE, key, row, voxel, NO_REQUEST, slot);
  assert before = 0 | rank(slice) < before "pipeline does not drain when the stream stops";
end;

-- READ and EVICT are offered for slot 0 only. The two slots differ only
-- in the order of allocation.
ruleset evict: boolean do
  rule "cycle with a READ or EVICT"
    slice.lookup.kind = BUBBLE & !slice.retire_pending
    & slice.request.kind = NO_REQUEST & slice.owners[0].used
  ==>
  var
    key: key_t;
    row: row_t;
    voxel: voxel_t;
  begin
    undefine key;
    undefine row;
    undefine voxel;
    clock(slice, BUBBLE, key, row, voxel, evict ? EVICT : READ, 0);
  end;
end;

ruleset key: key_t do
  rule "cycle with a LOAD"
    slice.lookup.kind = BUBBLE & !slice.retire_pending
    & slice.request.kind = NO_REQUEST & !owned(slice, key)
  ==>
  var
    row: row_t;
    voxel: voxel_t;
    slot: slot_t;
  begin
    undefine row;
    undefine voxel;
    undefine slot;
    clock(slice, BUBBLE, key, row, voxel, LOAD, slot);
  end;
end;

-- Properties

invariant "one entry per open word"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & slice.entries[e].valid & slice.entries[f].valid)
      -> slice.entries[e].word != slice.entries[f].word
    end
  end;

invariant "ranks agree with the recency list"
  forall p: entry_t do
    slice.entries[slice.recency[p]].rank = p
  end;

invariant "open word belongs to a block"
  forall e: entry_t do
    slice.entries[e].valid -> has_block(slice, slot_of(slice.entries[e].word))
  end;

invariant "free entry is clean"
  forall e: entry_t do
    !slice.entries[e].valid -> !slice.entries[e].dirty
  end;

-- A replaced entry keeps its old data until the fill, which may outlast
-- an EVICT of the old word's block, so the block must still be there.
invariant "clean open word matches the bank"
  forall e: entry_t do
    (!slice.entries[e].dirty & !isundefined(slice.entries[e].held)
     & has_block(slice, slot_of(slice.entries[e].held)))
    -> (!isundefined(slice.bank[slice.entries[e].held])
        & slice.entries[e].latest = slice.bank[slice.entries[e].held])
  end;

-- With a block in the slot, no tracked update of the word in flight, no
-- dirty copy of it, and no clear or LOAD pending, the bank holds the
-- latest value.
invariant "settled word is current in the bank"
  forall w: word_t do
    (has_block(slice, slot_of(w))
     & !(slice.request.kind = LOAD & slice.request.slot = slot_of(w))
     & !(slice.clearing[bank_of(w)] & slice.clear_slot = slot_of(w))
     & !tracked_to(slice.r, w) & !tracked_to(slice.x, w)
     & !tracked_to(slice.u1, w) & !tracked_to(slice.u2, w)
     & !tracked_to(slice.u3, w)
     & forall e: entry_t do
         !(slice.entries[e].dirty & !isundefined(slice.entries[e].held)
           & slice.entries[e].held = w)
       end)
    -> (!isundefined(slice.bank[w]) & slice.bank[w])
  end;

-- Situations the run must reach

cover "replacement writes back a dirty word"
  slice.u1.valid & slice.u1.miss & slice.u1.victim_valid
  & slice.entries[slice.u1.entry].dirty;
cover "every open word dirty"
  forall e: entry_t do slice.entries[e].valid & slice.entries[e].dirty end;
cover "update written after its word was replaced"
  slice.u3.valid & slice.u3.tracked
  & slice.entries[slice.u3.entry].filling;
cover "re-read waits for its victim on the way to the bank"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & (victim_in_flight(slice.r, word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row))
     | victim_in_flight(slice.x, word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row))
     | victim_in_flight(slice.u1, word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row)));
cover "same-voxel successor waits"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & slice.r.valid & slice.r.tracked
  & word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row) = slice.r.word
  & slice.lookup.voxel = 0;
cover "hit right behind the miss of its word"
  !SECOND_VOXEL
  | (slice.lookup.kind = UPDATE & slice.lookup.found
     & slice.r.valid & slice.r.miss & slice.r.voxel != slice.lookup.voxel
     & slice.r.word = word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row));
cover "hit on a word that is still being filled"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & exists e: entry_t do
      slice.entries[e].valid & slice.entries[e].filling
      & slice.entries[e].word = word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row)
    end;
cover "read meets a write-back in its bank"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & !open_word(slice, word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row))
  & slice.flush_pending & bank_of(slice.flush_word) = slice.lookup.row;
cover "read meets a LOAD row in its bank"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & !open_word(slice, word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row))
  & slice.request.kind = LOAD & slice.request.phase = WRITING
  & slice.request.row = slice.lookup.row;
cover "read waits for the readout"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & !open_word(slice, word_of(slot_of_key(slice, slice.lookup.key), slice.lookup.row))
  & reading(slice) & slice.request.claim;
cover "readout row waits for a victim write-back"
  reading(slice) & slice.request.claim
  & slice.u1.valid & slice.u1.miss & slice.u1.victim_valid
  & slice.entries[slice.u1.entry].dirty
  & bank_of(slice.u1.victim_word) = slice.request.row;
cover "readout waits for a dirty open word"
  draining(slice)
  & exists e: entry_t do
      slice.entries[e].valid & slice.entries[e].dirty
      & slot_of(slice.entries[e].word) = slice.request.slot
    end;
cover "flush after a FENCE"
  !FENCE_STEPS | exists e: entry_t do slice.entries[e].fenced end;
cover "FENCE passes an update that dirties its word later"
  !FENCE_STEPS
  | (slice.lookup.kind = FENCE & slice.u2.valid
     & !slice.entries[slice.u2.entry].dirty);
cover "flush of an idle pipeline"
  slice.idle_count = IDLE_LIMIT
  & exists e: entry_t do slice.entries[e].dirty end;
cover "flush of a word just replaced"
  slice.flush_pending & slice.entries[slice.flush_entry].filling;
cover "flush waits for paging"
  slice.flush_pending & slice.request.kind != NO_REQUEST
  & slice.request.phase != DRAINING;
cover "clear meets a write-back"
  slice.flush_pending & slice.clearing[bank_of(slice.flush_word)];
cover "allocation waits for a readout"
  slice.lookup.kind = UPDATE & !owned(slice, slice.lookup.key)
  & reading_out(slice, lowest_free_slot(slice));
cover "step waits for a READ"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & slice.request.kind = READ
  & busy(slice, slot_of_key(slice, slice.lookup.key));
cover "step waits for a LOAD"
  slice.lookup.kind = UPDATE & slice.lookup.found
  & slice.request.kind = LOAD
  & busy(slice, slot_of_key(slice, slice.lookup.key));
cover "readout starts while a replaced entry still holds its data"
  reading_out(slice, 0) & slice.request.phase = READING
  & exists e: entry_t do
      slice.entries[e].filling & !isundefined(slice.entries[e].held)
      & slot_of(slice.entries[e].held) = slice.request.slot
    end;
