const
  ENTRIES: 3;
  BLOCKS: 2;
  LINES: 2;
  BUFFERS: 2;
  QUEUE_DEPTH: 2;
  WRITES: 3;
  PROBES: 1;
  OTHER_ACCESSES: 1;
  META_READ_ERRORS: true;

type
  entry_t: scalarset(ENTRIES);
  block_t: scalarset(BLOCKS);
  buffer_t: scalarset(BUFFERS);
  line_t: 0..LINES-1;
  value_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  write_index_t: 0..ENTRIES-1;
  write_count_t: 0..ENTRIES;
  budget_t: 0..WRITES;

  code_t: enum { RAW, ZERO, PACKED };

  -- both blocks share the metadata row HOME. OTHER maps to the same cache set
  -- and only other banks use it, so that HOME is evicted and fetched again.
  row_t: enum { HOME, OTHER };
  entry_state_t: enum { FREE, OPEN, QUEUED, WAIT };
  buffer_state_t: enum { BUF_EMPTY, BUF_FULL, BUF_PARTIAL, BUF_LOOKUP };
  meta_op_t: enum { OP_NONE, OP_UPDATE, OP_LOOKUP, OP_OTHER_LOOKUP,
                    OP_OTHER_UPDATE };
  meta_phase_t: enum { PH_VICTIM, PH_ROW_WAIT, PH_READ };

  line_values_t: array [line_t] of value_t;
  line_flags_t: array [line_t] of boolean;
  row_codes_t: array [block_t] of code_t;

  entry_r: record
    state: entry_state_t;
    block: block_t;
    data: line_values_t;
    written: line_flags_t;
    held: boolean;
    hold_on: entry_t;
  end;

  buffer_r: record
    state: buffer_state_t;
    entry: entry_t;
    block: block_t;
    data: line_values_t;
    mask: line_flags_t;
  end;

  update_r: record
    entry: entry_t;
    block: block_t;
    code: code_t;
    write: boolean;
    b_done: boolean;
    applied: boolean;
  end;

  sector_write_r: record
    block: block_t;
    data: line_values_t;
  end;

var
  -- what the cache controller and the other banks may still issue
  writes_left: budget_t;
  probes_left: budget_t;
  others_left: budget_t;

  -- bank
  entry: array [entry_t] of entry_r;
  probe_busy: boolean;
  probe_block: block_t;
  probe_wait: array [entry_t] of boolean;

  -- codec
  buffer: array [buffer_t] of buffer_r;
  meta_req_pending: boolean;
  meta_req_block: block_t;
  meta_req_buffer: buffer_t;

  -- update queue and metadata controller
  queue: array [queue_index_t] of update_r;
  queue_count: queue_count_t;
  meta_op: meta_op_t;
  meta_phase: meta_phase_t;
  meta_row: row_t;
  meta_block: block_t;
  meta_slot: queue_index_t;
  meta_buffer: buffer_t;

  -- the metadata cache set that HOME and OTHER share
  cache_valid: boolean;
  cache_dirty: boolean;
  cache_row: row_t;
  cache_code: row_codes_t;

  -- memory and the transfers on their way to it
  memory_code: row_codes_t;
  memory_sector: array [block_t] of line_values_t;
  sector_writes: array [write_index_t] of sector_write_r;
  sector_write_count: write_count_t;
  writeback_busy: boolean;
  writeback_row: row_t;
  writeback_code: row_codes_t;
  meta_read_busy: boolean;

  -- reference values for the checks
  last_data: array [block_t] of line_values_t;
  last_code: array [block_t] of code_t;
  applied_busy: array [block_t] of boolean;
  applied_code: array [block_t] of code_t;
  lost: array [block_t] of boolean;
  probe_owner: array [entry_t] of boolean;
  probe_newer: line_flags_t;

-- common functions

function in_flight(s: entry_state_t): boolean;
begin
  return s = QUEUED | s = WAIT;
end;

function encode(d: line_values_t): code_t;
begin
  for l: line_t do
    if d[l] != 0 then
      return PACKED;
    end;
  end;
  return ZERO;
end;

-- a reader sees the cached row first, then a write-back on its way, then memory
function visible_code(b: block_t): code_t;
begin
  if cache_valid & cache_row = HOME then
    return cache_code[b];
  end;
  if writeback_busy & writeback_row = HOME then
    return writeback_code[b];
  end;
  return memory_code[b];
end;

function visible_value(b: block_t; l: line_t): value_t;
begin
  if visible_code(b) = ZERO then
    return 0;
  end;
  return memory_sector[b][l];
end;

function idle(): boolean;
begin
  return (forall e: entry_t do entry[e].state = FREE end)
       & queue_count = 0
       & !probe_busy
       & meta_op = OP_NONE
       & !writeback_busy
       & sector_write_count = 0;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].block;
  undefine entry[e].data;
  undefine entry[e].written;
  entry[e].held := false;
  undefine entry[e].hold_on;
end;

procedure clear_buffer(k: buffer_t);
begin
  buffer[k].state := BUF_EMPTY;
  undefine buffer[k].entry;
  undefine buffer[k].block;
  undefine buffer[k].data;
  undefine buffer[k].mask;
end;

procedure end_probe();
begin
  probe_busy := false;
  undefine probe_block;
  undefine probe_newer;
  for e: entry_t do
    probe_wait[e] := false;
    probe_owner[e] := false;
  end;
end;

-- hit or miss, the answer comes once memory holds every write accepted before the probe
procedure answer_probe();
var
  b: block_t;
begin
  b := probe_block;
  for e: entry_t do
    assert !probe_owner[e] "probe answered before a copy it had to wait for retired";
  end;
  for l: line_t do
    if !lost[b] & !probe_newer[l] then
      assert visible_value(b, l) = last_data[b][l] "probe answered before memory held the probed writes";
    end;
  end;
  end_probe();
end;

procedure push_update(e: entry_t; b: block_t; c: code_t);
begin
  queue[queue_count].entry := e;
  queue[queue_count].block := b;
  queue[queue_count].code := c;
  queue[queue_count].write := c != ZERO;
  queue[queue_count].b_done := false;
  queue[queue_count].applied := false;
  queue_count := queue_count + 1;
end;

procedure pop_update();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if meta_op = OP_UPDATE then
    meta_slot := meta_slot - 1;
  end;
end;

-- the code reaches the codec, which reads the sectors if the code has any and fills the bank
procedure code_answer(k: buffer_t; c: code_t);
var
  e: entry_t;
begin
  assert buffer[k].state = BUF_LOOKUP "code answer for a buffer that did not ask";
  for l: line_t do
    if !buffer[k].mask[l] then
      if c = ZERO then
        buffer[k].data[l] := 0;
      else
        buffer[k].data[l] := memory_sector[buffer[k].block][l];
      end;
    end;
  end;

  e := buffer[k].entry;
  assert entry[e].state = WAIT "fill for an entry that is not waiting";
  assert entry[e].block = buffer[k].block & entry[e].written = buffer[k].mask "fill for another copy";
  for l: line_t do
    if !entry[e].written[l] then
      entry[e].data[l] := buffer[k].data[l];
      entry[e].written[l] := true;
    end;
  end;
  entry[e].state := QUEUED;
  clear_buffer(k);
end;

procedure meta_done();
begin
  meta_op := OP_NONE;
  undefine meta_phase;
  undefine meta_row;
  undefine meta_block;
  undefine meta_slot;
  undefine meta_buffer;
end;

-- apply the operation to the installed row
procedure meta_apply();
begin
  assert cache_valid & cache_row = meta_row "metadata operation applied to a row that is not installed";
  switch meta_op
  case OP_UPDATE:
    cache_code[meta_block] := queue[meta_slot].code;
    cache_dirty := true;
    queue[meta_slot].applied := true;
    applied_busy[meta_block] := true;
    applied_code[meta_block] := queue[meta_slot].code;
  case OP_LOOKUP:
    code_answer(meta_buffer, cache_code[meta_block]);
  case OP_OTHER_UPDATE:
    cache_dirty := true;
  else
  end;
  meta_done();
end;

-- a miss writes back a dirty victim and reads the row only when no write-back of that row is outstanding
procedure meta_miss();
begin
  if cache_valid & cache_dirty then
    if writeback_busy then
      meta_phase := PH_VICTIM;
      return;
    end;
    writeback_busy := true;
    writeback_row := cache_row;
    if cache_row = HOME then
      writeback_code := cache_code;
    else
      undefine writeback_code;
    end;
  end;
  cache_valid := false;
  cache_dirty := false;
  undefine cache_row;
  undefine cache_code;

  if writeback_busy & writeback_row = meta_row then
    meta_phase := PH_ROW_WAIT;
    return;
  end;
  meta_read_busy := true;
  meta_phase := PH_READ;
end;

procedure meta_start(op: meta_op_t; r: row_t);
begin
  meta_op := op;
  meta_row := r;
  if cache_valid & cache_row = r then
    meta_apply();
  else
    meta_miss();
  end;
end;

procedure note_write(b: block_t; l: line_t; v: value_t);
begin
  writes_left := writes_left - 1;
  last_data[b][l] := v;
  if probe_busy & probe_block = b then
    probe_newer[l] := true;
  end;
end;

-- cache controller

ruleset b: block_t; l: line_t; v: value_t; e: entry_t do
  rule "write merges"
    writes_left > 0 & entry[e].state = OPEN & entry[e].block = b
  ==>
  begin
    entry[e].data[l] := v;
    entry[e].written[l] := true;
    note_write(b, l, v);
  end;

  -- any free entry, which covers the lowest-numbered choice of the bank
  rule "write allocates"
    writes_left > 0 & entry[e].state = FREE
    & !(exists f: entry_t do entry[f].state = OPEN & entry[f].block = b end)
  ==>
  begin
    entry[e].state := OPEN;
    entry[e].block := b;
    for k: line_t do
      entry[e].written[k] := false;
    end;
    entry[e].held := false;
    for f: entry_t do
      if in_flight(entry[f].state) & entry[f].block = b then
        assert !entry[e].held "two in-flight copies of one block";
        entry[e].held := true;
        entry[e].hold_on := f;
      end;
    end;
    entry[e].data[l] := v;
    entry[e].written[l] := true;
    note_write(b, l, v);
  end;
end;

ruleset b: block_t do
  rule "probe"
    probes_left > 0 & !probe_busy
  ==>
  begin
    probes_left := probes_left - 1;
    probe_busy := true;
    probe_block := b;
    for l: line_t do
      probe_newer[l] := false;
    end;
    for e: entry_t do
      if entry[e].state != FREE & entry[e].block = b then
        probe_owner[e] := true;
        probe_wait[e] := true;
      end;
    end;
    if !(exists e: entry_t do probe_wait[e] end) then
      answer_probe();
    end;
  end;
end;

-- bank

-- any open entry that is not held, which covers the threshold, timeout, drain, probe and in_stop triggers
ruleset e: entry_t do
  rule "evict"
    entry[e].state = OPEN & !entry[e].held
  ==>
  begin
    for f: entry_t do
      if in_flight(entry[f].state) then
        assert entry[f].block != entry[e].block "open copy evicted while a copy of the block is in flight";
      end;
    end;
    entry[e].state := QUEUED;
  end;
end;

-- the arbiter grants when the codec has a free block buffer, and the lines move in one step
ruleset e: entry_t; k: buffer_t do
  rule "grant and stream"
    entry[e].state = QUEUED & buffer[k].state = BUF_EMPTY
  ==>
  var
    full: boolean;
  begin
    buffer[k].entry := e;
    buffer[k].block := entry[e].block;
    buffer[k].mask := entry[e].written;
    full := true;
    for l: line_t do
      if entry[e].written[l] then
        buffer[k].data[l] := entry[e].data[l];
      else
        full := false;
      end;
    end;
    if full then
      buffer[k].state := BUF_FULL;
    else
      buffer[k].state := BUF_PARTIAL;
    end;
    entry[e].state := WAIT;
  end;
end;

-- codec

ruleset k: buffer_t do
  rule "encode"
    buffer[k].state = BUF_FULL & queue_count < QUEUE_DEPTH
  ==>
  var
    c: code_t;
  begin
    c := encode(buffer[k].data);
    if c != ZERO then
      sector_writes[sector_write_count].block := buffer[k].block;
      sector_writes[sector_write_count].data := buffer[k].data;
      sector_write_count := sector_write_count + 1;
    end;
    push_update(buffer[k].entry, buffer[k].block, c);
    clear_buffer(k);
  end;

  rule "code lookup"
    buffer[k].state = BUF_PARTIAL & !meta_req_pending
    & !(exists j: buffer_t do buffer[j].state = BUF_LOOKUP end)
  ==>
  begin
    meta_req_pending := true;
    meta_req_block := buffer[k].block;
    meta_req_buffer := k;
    buffer[k].state := BUF_LOOKUP;
  end;
end;

-- memory

-- sector writes complete in issue order and each B marks the oldest unmarked update with a write
rule "sector write response"
  sector_write_count > 0
==>
var
  marked: boolean;
begin
  memory_sector[sector_writes[0].block] := sector_writes[0].data;
  marked := false;
  for i: queue_index_t do
    if i < queue_count & !marked & queue[i].write & !queue[i].b_done then
      assert queue[i].block = sector_writes[0].block "B response marks another block";
      queue[i].b_done := true;
      marked := true;
    end;
  end;
  assert marked "B response with no update waiting for it";
  for i: write_index_t do
    if i + 1 < sector_write_count then
      sector_writes[i] := sector_writes[i + 1];
    end;
  end;
  sector_write_count := sector_write_count - 1;
  undefine sector_writes[sector_write_count];
end;

rule "metadata write-back response"
  writeback_busy
==>
begin
  if writeback_row = HOME then
    memory_code := writeback_code;
  end;
  writeback_busy := false;
  undefine writeback_row;
  undefine writeback_code;
end;

ruleset failed: boolean do
  rule "metadata read data"
    meta_read_busy & (META_READ_ERRORS | !failed)
  ==>
  begin
    assert meta_op != OP_NONE & meta_phase = PH_READ "metadata read data with no read waiting";
    meta_read_busy := false;

    -- an errored row is never installed and the set stays invalid
    if failed then
      switch meta_op
      case OP_UPDATE:
        queue[meta_slot].applied := true;
        lost[meta_block] := true;
      case OP_LOOKUP:
        if visible_code(meta_block) = ZERO then
          lost[meta_block] := true;
        end;
        code_answer(meta_buffer, RAW);
      else
      end;
      meta_done();
    else
      cache_valid := true;
      cache_dirty := false;
      cache_row := meta_row;
      if meta_row = HOME then
        cache_code := memory_code;
      end;
      meta_apply();
    end;
  end;
end;

-- metadata controller and retire

rule "metadata update"
  meta_op = OP_NONE
  & (exists i: queue_index_t do i < queue_count & !queue[i].applied end)
==>
var
  slot: queue_index_t;
  found: boolean;
begin
  found := false;
  for i: queue_index_t do
    if !found & i < queue_count & !queue[i].applied then
      found := true;
      slot := i;
    end;
  end;
  meta_slot := slot;
  meta_block := queue[slot].block;
  meta_start(OP_UPDATE, HOME);
end;

rule "metadata lookup"
  meta_op = OP_NONE & meta_req_pending
==>
begin
  for i: queue_index_t do
    if i < queue_count & !queue[i].applied then
      assert queue[i].block != meta_req_block "code lookup of a block whose update is not applied";
    end;
  end;
  meta_block := meta_req_block;
  meta_buffer := meta_req_buffer;
  meta_req_pending := false;
  undefine meta_req_block;
  undefine meta_req_buffer;
  meta_start(OP_LOOKUP, HOME);
end;

-- another bank's lookup or update, only when it evicts HOME
ruleset dirty: boolean do
  rule "other bank metadata access"
    others_left > 0 & meta_op = OP_NONE & cache_valid & cache_row = HOME
  ==>
  begin
    others_left := others_left - 1;
    if dirty then
      meta_start(OP_OTHER_UPDATE, OTHER);
    else
      meta_start(OP_OTHER_LOOKUP, OTHER);
    end;
  end;
end;

rule "victim write-back slot free"
  meta_op != OP_NONE & meta_phase = PH_VICTIM & !writeback_busy
==>
begin
  meta_miss();
end;

rule "row write-back done"
  meta_op != OP_NONE & meta_phase = PH_ROW_WAIT
  & !(writeback_busy & writeback_row = meta_row)
==>
begin
  meta_read_busy := true;
  meta_phase := PH_READ;
end;

rule "retire"
  queue_count > 0 & queue[0].applied & (queue[0].b_done | !queue[0].write)
==>
var
  e: entry_t;
  b: block_t;
begin
  e := queue[0].entry;
  b := queue[0].block;
  assert entry[e].state = WAIT & entry[e].block = b "retire of an entry that is not waiting for it";

  -- memory holds this copy, and this copy holds every write that no newer copy took
  if !lost[b] then
    assert visible_code(b) = queue[0].code "code in the metadata differs from the retiring copy";
    for l: line_t do
      assert visible_value(b, l) = entry[e].data[l] "memory differs from the retiring copy";
      if !(exists f: entry_t do f != e & entry[f].state = OPEN & entry[f].block = b & entry[f].written[l] end) then
        assert entry[e].data[l] = last_data[b][l] "a write is missing from the retiring copy";
      end;
    end;
  end;
  last_code[b] := queue[0].code;
  applied_busy[b] := false;
  undefine applied_code[b];
  pop_update();

  -- bank side of the retire
  for f: entry_t do
    if entry[f].state = OPEN & entry[f].held & entry[f].hold_on = e then
      entry[f].held := false;
      undefine entry[f].hold_on;
    end;
  end;
  clear_entry(e);
  probe_owner[e] := false;
  if probe_wait[e] then
    probe_wait[e] := false;
    if !(exists f: entry_t do probe_wait[f] end) then
      answer_probe();
    end;
  end;
end;

-- the run has ended, which keeps the deadlock check off the final state
rule "end of run"
  idle() & writes_left = 0 & probes_left = 0
==>
begin
end;

-- checks

invariant "one open and one in-flight copy per block"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != FREE & entry[f].state != FREE
     & entry[e].block = entry[f].block)
    -> (in_flight(entry[e].state) != in_flight(entry[f].state))
  end end;

invariant "open copy held while its block is in flight"
  forall e: entry_t do forall f: entry_t do
    (entry[e].state = OPEN & in_flight(entry[f].state) & entry[e].block = entry[f].block)
    -> (entry[e].held & entry[e].hold_on = f)
  end end;

invariant "metadata code is the last retired or applied code"
  forall b: block_t do
    !lost[b] ->
      (applied_busy[b] -> visible_code(b) = applied_code[b])
      & (!applied_busy[b] -> visible_code(b) = last_code[b])
  end;

invariant "memory holds the last writes when idle"
  idle() ->
    forall b: block_t do forall l: line_t do
      lost[b] | visible_value(b, l) = last_data[b][l]
    end end;

-- scenarios the run must reach

cover "every entry allocated"
  forall e: entry_t do entry[e].state != FREE end;

cover "open copy held on an in-flight copy"
  exists e: entry_t do entry[e].held end;

cover "probe waits on an open and an in-flight copy"
  exists e: entry_t do exists f: entry_t do
    probe_wait[e] & probe_wait[f] & entry[e].state = OPEN & in_flight(entry[f].state)
  end end;

cover "fill of a block whose code is zero"
  exists k: buffer_t do buffer[k].state = BUF_LOOKUP & visible_code(buffer[k].block) = ZERO end;

cover "code applied while its sector write is outstanding"
  exists i: queue_index_t do i < queue_count & queue[i].applied & queue[i].write & !queue[i].b_done end;

cover "two updates queued"
  queue_count = QUEUE_DEPTH;

cover "victim write-back waits for the write-back slot"
  meta_op != OP_NONE & meta_phase = PH_VICTIM;

cover "row read waits for the write-back of the row"
  meta_op != OP_NONE & meta_phase = PH_ROW_WAIT;

cover "update dropped after a metadata read error"
  exists b: block_t do lost[b] end;

startstate
begin
  writes_left := WRITES;
  probes_left := PROBES;
  others_left := OTHER_ACCESSES;

  for e: entry_t do
    clear_entry(e);
  end;
  end_probe();

  for k: buffer_t do
    clear_buffer(k);
  end;
  meta_req_pending := false;
  undefine meta_req_block;
  undefine meta_req_buffer;

  undefine queue;
  queue_count := 0;
  meta_done();

  cache_valid := false;
  cache_dirty := false;
  undefine cache_row;
  undefine cache_code;

  for b: block_t do
    memory_code[b] := RAW;
    for l: line_t do
      memory_sector[b][l] := 0;
      last_data[b][l] := 0;
    end;
    last_code[b] := RAW;
    applied_busy[b] := false;
    undefine applied_code[b];
    lost[b] := false;
  end;
  undefine sector_writes;
  sector_write_count := 0;
  writeback_busy := false;
  undefine writeback_row;
  undefine writeback_code;
  meta_read_busy := false;
end;
