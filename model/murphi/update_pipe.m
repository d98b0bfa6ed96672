-- Update pipeline of one slice, cycle by cycle

const
  SLOT_COUNT: 2;
  ROW_COUNT: 2;
  WORD_COUNT: 4;
  WEIGHT_CAP: 3;
  LOAD_WEIGHT: 2;

type
  key_t: scalarset(2);
  slot_t: 0..SLOT_COUNT-1;
  row_t: 0..ROW_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  weight_t: 0..WEIGHT_CAP;
  rank_t: 0..100;

  kind_t: enum {BUBBLE, UPDATE, FENCE, MARK};

  -- Steps and paging markers between lookup and the compute stage. Only
  -- the watched voxel carries data, and a tracked update is one to it.
  item_r: record
    kind: kind_t;
    word: word_t;
    tracked: boolean;
    slot: slot_t;
    opens: boolean;
    weight: weight_t;
  end;

  lookup_r: record
    kind: kind_t;
    key: key_t;
    row: row_t;
    slot: slot_t;
  end;

  result_r: record
    valid: boolean;
    word: word_t;
    tracked: boolean;
    weight: weight_t;
  end;

  word_r: record
    valid: boolean;
    word: word_t;
    weight: weight_t;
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
    snapshot: weight_t;
  end;

  slice_r: record
    watched: word_t;

    -- lookup and slot table
    lookup: lookup_r;
    owners: array [slot_t] of owner_r;
    clearing: array [row_t] of boolean;
    clear_slot: slot_t;

    -- pipeline registers
    address: item_r;
    macro: item_r;
    read_data: item_r;
    compute: item_r;
    result: result_r;
    last_word: word_r;

    -- open word, write-back buffer and words in flight
    open_word: word_r;
    write_back: word_r;
    in_flight: array [word_t] of boolean;

    request: request_r;

    -- watched voxel in the bank and in processing order
    bank: weight_t;
    shadow: weight_t;
  end;

var
  slice: slice_r;

function slot_of(word: word_t): slot_t;
begin
  return word / ROW_COUNT;
end;

function bank_of(word: word_t): row_t;
begin
  return word % ROW_COUNT;
end;

function word_of(slot: slot_t; row: row_t): word_t;
begin
  return slot * ROW_COUNT + row;
end;

function busy(var s: slice_r; slot: slot_t): boolean;
begin
  return (s.request.kind = READ | s.request.kind = LOAD)
         & s.request.slot = slot;
end;

function reading_out(var s: slice_r; slot: slot_t): boolean;
begin
  return s.request.kind = EVICT & s.request.slot = slot;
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

function clear_done(var s: slice_r): boolean;
begin
  return forall r: row_t do !s.clearing[r] end;
end;

-- No update to the slot is past lookup and its word is not open, so a
-- readout can start at once without a marker.
function quiet(var s: slice_r; slot: slot_t): boolean;
begin
  return !(s.address.kind = UPDATE & slot_of(s.address.word) = slot)
         & !(s.macro.kind = UPDATE & slot_of(s.macro.word) = slot)
         & !(s.read_data.kind = UPDATE & slot_of(s.read_data.word) = slot)
         & !(s.compute.kind = UPDATE & slot_of(s.compute.word) = slot)
         & !(s.open_word.valid & slot_of(s.open_word.word) = slot);
end;

function has_block(var s: slice_r; word: word_t): boolean;
begin
  return s.owners[slot_of(word)].used | reading_out(s, slot_of(word));
end;

procedure empty_item(var item: item_r);
begin
  undefine item;
  item.kind := BUBBLE;
end;

procedure empty_word(var word: word_r);
begin
  undefine word;
  word.valid := false;
end;

procedure end_request(var s: slice_r);
begin
  undefine s.request;
  s.request.kind := NO_REQUEST;
end;

-- One clock edge. The next step or paging request is an input, and its
-- queue keeps it when lookup is occupied. A request waiting behind a step
-- takes effect at the edge at which lookup frees, which is also an edge at
-- which it could arrive, so the model offers it only then.
procedure clock(var s: slice_r; step: kind_t; key: key_t; row: row_t;
                request: request_kind_t);
var
  granted: array [row_t] of boolean;
  advance: boolean;
  word: word_t;
  operand: weight_t;
  result: result_r;
  slot: slot_t;
begin
  for b: row_t do
    granted[b] := false;
  end;

  -- Bank grants: write-back, clear, paging, update read

  if s.write_back.valid then
    word := s.write_back.word;
    granted[bank_of(word)] := true;
    assert has_block(s, word) "write-back to a slot that has no block";
    if word = s.watched then
      assert s.write_back.weight = s.shadow "write-back differs from the latest value";
      s.bank := s.write_back.weight;
    end;
    s.in_flight[word] := false;
    empty_word(s.write_back);
  end;

  for b: row_t do
    if s.clearing[b] & !granted[b] then
      granted[b] := true;
      s.clearing[b] := false;
      word := word_of(s.clear_slot, b);
      assert !s.in_flight[word] "clear of a word in flight";
      if word = s.watched then
        s.bank := 0;
      end;
    end;
  end;

  if s.request.kind = LOAD & s.request.phase = WRITING then
    word := word_of(s.request.slot, s.request.row);
    if !granted[s.request.row] then
      granted[s.request.row] := true;
      assert !s.in_flight[word] "LOAD row written to a word in flight";
      if word = s.watched then
        s.bank := LOAD_WEIGHT;
      end;
      if s.request.row = ROW_COUNT - 1 then
        end_request(s);
      else
        s.request.row := s.request.row + 1;
      end;
    end;
  end;

  if s.request.kind != NO_REQUEST & s.request.phase = READING then
    word := word_of(s.request.slot, s.request.row);
    if !granted[s.request.row] & !s.in_flight[word] then
      granted[s.request.row] := true;
      if word = s.watched then
        assert !isundefined(s.bank) "readout of a word that was never written";
        assert s.bank = s.request.snapshot "readout differs from the block where the request took effect";
      end;
      if s.request.row = ROW_COUNT - 1 then
        if s.request.kind = EVICT & slot_of(s.watched) = s.request.slot then
          undefine s.bank;
          undefine s.shadow;
        end;
        end_request(s);
      else
        s.request.row := s.request.row + 1;
      end;
    end;
  end;

  advance := false;
  switch s.address.kind
  case UPDATE:
    word := s.address.word;
    if !(s.last_word.valid & s.last_word.word = word) then
      if !granted[bank_of(word)] & !s.in_flight[word] then
        granted[bank_of(word)] := true;
        assert has_block(s, word) "read of a slot that has no block";
        s.in_flight[word] := true;
        s.address.opens := true;
        if word = s.watched then
          assert !isundefined(s.bank) "read of a word that was never cleared";
          s.address.weight := s.bank;
        end;
        advance := true;
      end;
    else
      -- A same-voxel successor waits one cycle, so that the update ahead
      -- has left the compute stages when it reads the open word.
      s.address.opens := false;
      if !(s.address.tracked & s.macro.kind = UPDATE & s.macro.tracked) then
        advance := true;
      end;
    end;
  case FENCE, MARK:
    advance := true;
  else
  end;

  -- Compute stage. The operand is the open word as it stands at the start
  -- of the cycle, because the result of the update ahead is written into
  -- the open word only at the edge.

  if s.compute.kind = UPDATE & s.compute.tracked then
    if s.compute.opens then
      operand := s.compute.weight;
    else
      operand := s.open_word.weight;
    end;
  end;

  if s.result.valid then
    assert s.open_word.valid & s.open_word.word = s.result.word "result for a word that is not open";
    if s.result.tracked then
      s.open_word.weight := s.result.weight;
    end;
  end;

  undefine result;
  result.valid := false;
  switch s.compute.kind
  case UPDATE:
    if s.compute.opens then
      if s.open_word.valid then
        assert !s.write_back.valid "write-back buffer still full";
        s.write_back := s.open_word;
      end;
      s.open_word.valid := true;
      s.open_word.word := s.compute.word;
      undefine s.open_word.weight;
      if s.compute.word = s.watched then
        s.open_word.weight := s.compute.weight;
      end;
    else
      assert s.open_word.valid & s.open_word.word = s.compute.word "update without its word open";
    end;
    result.valid := true;
    result.word := s.compute.word;
    result.tracked := s.compute.tracked;
    if s.compute.tracked then
      assert operand = s.shadow "update did not read the latest value";
      if operand < WEIGHT_CAP then
        result.weight := operand + 1;
      else
        result.weight := WEIGHT_CAP;
      end;
      s.shadow := result.weight;
    end;
  case FENCE:
    if s.open_word.valid then
      s.write_back := s.open_word;
      empty_word(s.open_word);
    end;
  case MARK:
    if s.open_word.valid & slot_of(s.open_word.word) = s.compute.slot then
      s.write_back := s.open_word;
      empty_word(s.open_word);
    end;
    assert s.request.kind != NO_REQUEST & s.request.phase = DRAINING
           & s.request.slot = s.compute.slot "paging marker with no request";
    s.request.phase := READING;
    s.request.row := 0;
    s.request.snapshot := s.shadow;
  else
  end;

  -- Pipeline moves

  s.result := result;
  s.compute := s.read_data;
  s.read_data := s.macro;
  if advance then
    s.macro := s.address;
    switch s.address.kind
    case UPDATE:
      s.last_word.valid := true;
      s.last_word.word := s.address.word;
    case FENCE:
      empty_word(s.last_word);
    case MARK:
      if s.last_word.valid & slot_of(s.last_word.word) = s.address.slot then
        empty_word(s.last_word);
      end;
    else
    end;
    empty_item(s.address);
  else
    empty_item(s.macro);
  end;

  -- Lookup stage

  switch s.lookup.kind
  case UPDATE:
    if !owned(s, s.lookup.key) then
      slot := lowest_free_slot(s);
      if !reading_out(s, slot) then
        s.owners[slot].used := true;
        s.owners[slot].key := s.lookup.key;
        s.clear_slot := slot;
        for r: row_t do
          s.clearing[r] := true;
        end;
        if slot_of(s.watched) = slot then
          s.shadow := 0;
        end;
      end;
    elsif s.address.kind = BUBBLE & clear_done(s)
          & !busy(s, slot_of_key(s, s.lookup.key)) then
      s.address.kind := UPDATE;
      s.address.word := word_of(slot_of_key(s, s.lookup.key), s.lookup.row);
      s.address.tracked := s.address.word = s.watched;
      undefine s.lookup;
      s.lookup.kind := BUBBLE;
    end;
  case FENCE, MARK:
    if s.address.kind = BUBBLE then
      s.address.kind := s.lookup.kind;
      if s.lookup.kind = MARK then
        s.address.slot := s.lookup.slot;
      end;
      undefine s.lookup;
      s.lookup.kind := BUBBLE;
    end;
  else
  end;

  -- Paging requests take effect at lookup, between two steps. A READ or
  -- EVICT sends a marker down the pipeline to close the open word of its
  -- slot, unless the slot is quiet, and then its readout starts at once
  -- to meet the paging read latency. A LOAD needs no marker because its
  -- slot was free. A READ or EVICT of a free slot answers EMPTY at once.
  if s.lookup.kind = BUBBLE & s.request.kind = NO_REQUEST then
    switch request
    case LOAD:
      if !owned(s, key) then
        slot := lowest_free_slot(s);
        assert !reading_out(s, slot) "LOAD overlaps a readout";
        s.owners[slot].used := true;
        s.owners[slot].key := key;
        s.request.kind := LOAD;
        s.request.phase := WRITING;
        s.request.slot := slot;
        s.request.row := 0;
        if slot_of(s.watched) = slot then
          s.shadow := LOAD_WEIGHT;
        end;
      end;
    case READ, EVICT:
      slot := slot_of(s.watched);
      if s.owners[slot].used then
        if request = EVICT then
          undefine s.owners[slot];
          s.owners[slot].used := false;
        end;
        s.request.kind := request;
        s.request.slot := slot;
        if quiet(s, slot) then
          s.request.phase := READING;
          s.request.row := 0;
          s.request.snapshot := s.shadow;
        else
          s.request.phase := DRAINING;
          s.lookup.kind := MARK;
          s.lookup.slot := slot;
        end;
      end;
    else
    end;
  end;

  if s.lookup.kind = BUBBLE & request = NO_REQUEST then
    if step = UPDATE then
      s.lookup.kind := UPDATE;
      s.lookup.key := key;
      s.lookup.row := row;
    elsif step = FENCE then
      s.lookup.kind := FENCE;
    end;
  end;
end;

-- A step or request that lookup cannot take leaves the same successor as
-- an idle cycle, so it is only offered when lookup may be free at the edge.
-- So are a LOAD of a key that is present and a READ or EVICT of a free
-- slot, which answer at once and change nothing.
function lookup_may_take(var s: slice_r): boolean;
begin
  switch s.lookup.kind
  case UPDATE:
    return owned(s, s.lookup.key) & clear_done(s)
           & !busy(s, slot_of_key(s, s.lookup.key));
  else
    return true;
  end;
end;

-- Work still to do, weighted by distance from the end of the pipeline. An
-- idle cycle must lower it until only the open word is left.
function stage_rank(item: item_r; weight: rank_t): rank_t;
begin
  if item.kind = BUBBLE then
    return 0;
  end;
  return weight;
end;

function rank(var s: slice_r): rank_t;
var
  total: rank_t;
begin
  total := 0;
  switch s.request.kind
  case READ, EVICT, LOAD:
    switch s.request.phase
    case DRAINING:
      total := total + 4;
    case READING, WRITING:
      total := total + ROW_COUNT - s.request.row;
    end;
  else
  end;
  switch s.lookup.kind
  case UPDATE:
    if owned(s, s.lookup.key) then
      total := total + 8;
    else
      total := total + 12;
    end;
  case FENCE, MARK:
    total := total + 8;
  else
  end;
  for r: row_t do
    if s.clearing[r] then
      total := total + 1;
    end;
  end;
  total := total + stage_rank(s.address, 7) + stage_rank(s.macro, 6)
           + stage_rank(s.read_data, 5) + stage_rank(s.compute, 3);
  if s.result.valid then
    total := total + 1;
  end;
  if s.write_back.valid then
    total := total + 1;
  end;
  return total;
end;

ruleset word: word_t do
  startstate "reset"
  begin
    undefine slice;
    slice.watched := word;
    slice.lookup.kind := BUBBLE;
    for slot: slot_t do
      slice.owners[slot].used := false;
    end;
    for r: row_t do
      slice.clearing[r] := false;
    end;
    empty_item(slice.address);
    empty_item(slice.macro);
    empty_item(slice.read_data);
    empty_item(slice.compute);
    slice.result.valid := false;
    empty_word(slice.last_word);
    empty_word(slice.open_word);
    empty_word(slice.write_back);
    for w: word_t do
      slice.in_flight[w] := false;
    end;
    end_request(slice);
  end;
end;

ruleset key: key_t; row: row_t do
  rule "cycle with an update"
    lookup_may_take(slice)
  ==>
  begin
    clock(slice, UPDATE, key, row, NO_REQUEST);
  end;
end;

rule "cycle with a FENCE"
  lookup_may_take(slice)
==>
var
  key: key_t;
  row: row_t;
begin
  undefine key;
  undefine row;
  clock(slice, FENCE, key, row, NO_REQUEST);
end;

-- The idle cycle is enabled in every state, and it must lower the rank of
-- the work left, so the pipeline drains whenever the stream stops.
rule "idle cycle"
  true
==>
var
  key: key_t;
  row: row_t;
  before: rank_t;
begin
  undefine key;
  undefine row;
  before := rank(slice);
  clock(slice, BUBBLE, key, row, NO_REQUEST);
  assert before = 0 | rank(slice) < before "pipeline does not drain when the stream stops";
end;

ruleset evict: boolean do
  rule "cycle with a READ or EVICT"
    lookup_may_take(slice) & slice.request.kind = NO_REQUEST
    & slice.owners[slot_of(slice.watched)].used
  ==>
  var
    key: key_t;
    row: row_t;
  begin
    undefine key;
    undefine row;
    clock(slice, BUBBLE, key, row, evict ? EVICT : READ);
  end;
end;

ruleset key: key_t do
  rule "cycle with a LOAD"
    lookup_may_take(slice) & slice.request.kind = NO_REQUEST
    & !owned(slice, key)
  ==>
  var
    row: row_t;
  begin
    undefine row;
    clock(slice, BUBBLE, key, row, LOAD);
  end;
end;

invariant "one copy of a word"
  forall w: word_t do
    ((slice.open_word.valid & slice.open_word.word = w) ? 1 : 0)
    + ((slice.write_back.valid & slice.write_back.word = w) ? 1 : 0)
    + ((slice.macro.kind = UPDATE & slice.macro.opens & slice.macro.word = w) ? 1 : 0)
    + ((slice.read_data.kind = UPDATE & slice.read_data.opens & slice.read_data.word = w) ? 1 : 0)
    + ((slice.compute.kind = UPDATE & slice.compute.opens & slice.compute.word = w) ? 1 : 0)
    <= 1
  end;

invariant "open word belongs to a block"
  slice.open_word.valid -> has_block(slice, slice.open_word.word);

cover "read waits for its word in flight"
  slice.address.kind = UPDATE
  & !(slice.last_word.valid & slice.last_word.word = slice.address.word)
  & slice.in_flight[slice.address.word];
cover "same-voxel successor waits"
  slice.address.kind = UPDATE & slice.address.tracked
  & slice.last_word.valid & slice.last_word.word = slice.address.word
  & slice.macro.kind = UPDATE & slice.macro.tracked;
cover "write-back and read meet in one bank"
  slice.write_back.valid & slice.address.kind = UPDATE
  & !(slice.last_word.valid & slice.last_word.word = slice.address.word)
  & bank_of(slice.write_back.word) = bank_of(slice.address.word);
cover "readout waits for a write-back"
  slice.request.kind != NO_REQUEST & slice.request.phase = READING
  & slice.in_flight[word_of(slice.request.slot, slice.request.row)];
cover "clear meets a write-back"
  slice.write_back.valid & slice.clearing[bank_of(slice.write_back.word)];
cover "allocation waits for a readout"
  slice.lookup.kind = UPDATE & !owned(slice, slice.lookup.key)
  & reading_out(slice, lowest_free_slot(slice));
cover "step waits for a busy slot"
  slice.lookup.kind = UPDATE & owned(slice, slice.lookup.key)
  & busy(slice, slot_of_key(slice, slice.lookup.key));
cover "step waits for a LOAD"
  slice.lookup.kind = UPDATE & owned(slice, slice.lookup.key)
  & slice.request.kind = LOAD
  & busy(slice, slot_of_key(slice, slice.lookup.key));
cover "LOAD row meets a write-back"
  slice.request.kind = LOAD & slice.request.phase = WRITING
  & slice.write_back.valid
  & bank_of(slice.write_back.word) = slice.request.row;
cover "readout starts behind a write-back"
  slice.request.kind != NO_REQUEST & slice.request.phase = READING
  & slice.write_back.valid
  & slot_of(slice.write_back.word) = slice.request.slot;
cover "paging closes the open word"
  slice.compute.kind = MARK & slice.open_word.valid
  & slot_of(slice.open_word.word) = slice.compute.slot;
