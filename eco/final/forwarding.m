const
  ENTRIES: 3;
  BLOCKS: 2;
  LINES: 2;
  BYTES: 1;
  WRITES: 3;
  PROBES: 1;
  GRANT_GAP: 4;
  STREAM_READS: 4;
  HOLD_WINDOW: 2;
  TOP_LAG: 1;
  POWER_UP: WRITES + 1;
  READ_AGE_MAX: 7;

type
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  block_t: scalarset(BLOCKS);
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  value_t: 0..POWER_UP;
  count_t: 0..WRITES;
  strobe_t: 0..1;
  gap_t: 0..GRANT_GAP;
  read_count_t: 0..STREAM_READS-1;
  window_t: 0..HOLD_WINDOW;
  lag_t: 0..TOP_LAG;
  budget_t: 0..PROBES;

  config_t: enum { THRESHOLD_TWO, ANY_EVICTION };
  entry_state_t: enum { FREE, OPEN, QUEUED, STREAM, WAIT };
  op_t: enum { NONE, WRITE, PROBE, CLOSE };

  bytes_t: array [byte_t] of boolean;
  row_t: array [byte_t] of value_t;

  slot_r: record
    op: op_t;
    block: block_t;
    line: line_t;
    strobe: bytes_t;
    value: value_t;
  end;

  sram_write_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    first: boolean;
    strobe: bytes_t;
    value: value_t;
  end;

  entry_r: record
    state: entry_state_t;
    block: block_t;
    written: array [line_t] of boolean;
    held: boolean;
    hold_on: entry_t;
    forward_held: boolean;
  end;

  bank_r: record
    -- port flops
    input: slot_r;
    grant: boolean;

    -- tables
    entry: array [entry_t] of entry_r;
    age: array [entry_t] of entry_t;
    open_count: entry_count_t;
    victims: array [entry_t] of entry_t;
    victim_count: entry_count_t;

    -- write path
    match: sram_write_r;
    write: sram_write_r;
    sram_data: array [entry_t] of array [line_t] of row_t;
    sram_valid: array [entry_t] of array [line_t] of bytes_t;

    -- eviction stream
    stream_busy: boolean;
    stream_entry: entry_t;
    stream_read: read_count_t;

    -- probe register: the recorded in-flight entry
    probe_busy: boolean;
    probe_block: block_t;
    probe_line: line_t;
    wait_entry: entry_t;

    -- forwarding read
    read_pending: boolean;
    read_found: boolean;
    read_entry: entry_t;
    read_line: line_t;
    read_flag: boolean;
    read_delay: 0..1;
    read_age: 0..READ_AGE_MAX;
    read_skips: 0..READ_AGE_MAX;

    -- forward hold
    probe_open: boolean;
    probe_found: boolean;
    probe_entry: entry_t;
    hold_count: window_t;

    -- output flops
    ev_req: boolean;
    fwd_valid: boolean;
    fwd_hit: boolean;
    fwd_data: row_t;
    fwd_mask: bytes_t;
  end;

var
  config: config_t;
  bank: bank_r;

  -- top
  steer: slot_r;
  grant_out: boolean;
  grant_gap: gap_t;
  top_wait: boolean;
  top_lag: lag_t;
  close_next: boolean;

  -- cache controller
  writes_done: count_t;
  empty_write_done: boolean;
  probes_left: budget_t;
  probe_outstanding: boolean;

  -- reference: the bytes each entry should hold, memory, and the writes in order
  copy_value: array [entry_t] of array [line_t] of row_t;
  copy_valid: array [entry_t] of array [line_t] of bytes_t;
  copy_written: array [entry_t] of array [line_t] of boolean;
  memory: array [block_t] of array [line_t] of row_t;
  log_block: array [count_t] of block_t;
  log_line: array [count_t] of line_t;
  log_strobe: array [count_t] of bytes_t;

  -- reference: the probe
  probe_block: block_t;
  probe_line: line_t;
  probe_count: count_t;
  probe_waited: boolean;
  probe_wait_entry: entry_t;
  probe_streamed: boolean;
  probe_empty: boolean;
  lookup_took_victim: boolean;
  protect: boolean;
  protect_block: block_t;
  protect_left: window_t;
  settle_tick: boolean;

-- common functions

function in_flight(s: entry_state_t): boolean;
begin
  return s = QUEUED | s = STREAM | s = WAIT;
end;

function strobe_bits(s: strobe_t): bytes_t;
var
  bits: bytes_t;
begin
  for k: byte_t do
    bits[k] := s = 1;
  end;
  return bits;
end;

function exhausted(): boolean;
begin
  return writes_done = WRITES & probes_left = 0 & steer.op = NONE & bank.input.op = NONE & !close_next;
end;

function settled(): boolean;
begin
  return !probe_outstanding & !bank.probe_open & bank.hold_count = 0 & !bank.read_pending
       & !bank.fwd_valid & !top_wait
       & forall e: entry_t do !in_flight(bank.entry[e].state) end;
end;

-- after the last operation the codec retires at once and the top answers at once
function eager_retire(): entry_count_t;
begin
  for e: entry_t do
    if bank.entry[e].state = WAIT then
      return e;
    end;
  end;
  return ENTRIES;
end;

function retire_allowed(retire: entry_count_t): boolean;
begin
  if retire = ENTRIES then
    return true;
  end;
  return bank.entry[retire].state = WAIT;
end;

-- an open entry that is not held may be evicted at any time in ANY_EVICTION
function evict_allowed(victim: entry_count_t): boolean;
begin
  if victim = ENTRIES then
    return true;
  end;
  return config = ANY_EVICTION
       & bank.entry[victim].state = OPEN & !bank.entry[victim].held
       & !bank.entry[victim].forward_held;
end;

-- in place of in_stop, a write is issued only when it is sure to find an entry
function entry_sure(): boolean;
var
  free: entry_count_t;
  coming: entry_count_t;
begin
  free := 0;
  for e: entry_t do
    if bank.entry[e].state = FREE then
      free := free + 1;
    end;
  end;
  coming := 0;
  if steer.op = WRITE then
    coming := coming + 1;
  end;
  if bank.input.op = WRITE then
    coming := coming + 1;
  end;
  return free > coming;
end;

function answer_allowed(answer: boolean): boolean;
begin
  return !answer | top_wait;
end;

function environment_allowed(retire: entry_count_t; victim: entry_count_t; answer: boolean): boolean;
begin
  if exhausted() then
    return retire = eager_retire() & victim = ENTRIES & answer = top_wait;
  end;
  return retire_allowed(retire) & evict_allowed(victim) & answer_allowed(answer);
end;

-- a line's bytes after the first count writes, from memory's first contents (0)
function after_writes(b: block_t; l: line_t; count: count_t): row_t;
var
  row: row_t;
begin
  for k: byte_t do
    row[k] := 0;
  end;
  for w: count_t do
    if w >= 1 & w <= count then
      if log_block[w] = b & log_line[w] = l then
        for k: byte_t do
          if log_strobe[w][k] then
            row[k] := w;
          end;
        end;
      end;
    end;
  end;
  return row;
end;

-- the answer laid over memory, compared with the block after every count from the probe's on
function answer_count(data: row_t; mask: bytes_t): 0..WRITES + 1;
var
  seen: row_t;
  state: row_t;
begin
  for k: byte_t do
    if mask[k] then
      seen[k] := data[k];
    else
      seen[k] := memory[probe_block][probe_line][k];
    end;
  end;
  for c: count_t do
    if c >= probe_count & c <= writes_done then
      state := after_writes(probe_block, probe_line, c);
      if forall k: byte_t do seen[k] = state[k] end then
        return c;
      end;
    end;
  end;
  return WRITES + 1;
end;

procedure clear_slot(var s: slot_r);
begin
  s.op := NONE;
  undefine s.block;
  undefine s.line;
  undefine s.strobe;
  undefine s.value;
end;

procedure clear_write(var w: sram_write_r);
begin
  w.valid := false;
  undefine w.entry;
  undefine w.line;
  undefine w.first;
  undefine w.strobe;
  undefine w.value;
end;

procedure clear_entry(e: entry_t);
begin
  bank.entry[e].state := FREE;
  undefine bank.entry[e].block;
  undefine bank.entry[e].written;
  bank.entry[e].held := false;
  undefine bank.entry[e].hold_on;
  bank.entry[e].forward_held := false;
  undefine copy_value[e];
  undefine copy_valid[e];
  undefine copy_written[e];
end;

procedure age_remove(e: entry_t);
var
  found: boolean;
begin
  found := false;
  for i: entry_t do
    if i < bank.open_count then
      if bank.age[i] = e then
        found := true;
      end;
      if found & i + 1 < bank.open_count then
        bank.age[i] := bank.age[i + 1];
      end;
    end;
  end;
  assert found "evicted entry missing from the age order";
  bank.open_count := bank.open_count - 1;
  undefine bank.age[bank.open_count];
end;

-- the capture cycle takes an entry for the read, with its written flag
procedure capture(found: boolean; e: entry_t; l: line_t; flag: boolean);
begin
  bank.read_pending := true;
  bank.read_found := found;
  bank.read_delay := 1;
  bank.read_age := 0;
  bank.read_skips := 0;
  bank.read_line := l;
  bank.probe_found := found;
  if found then
    bank.read_entry := e;
    bank.read_flag := flag;
    bank.probe_entry := e;
    bank.entry[e].forward_held := true;
    probe_empty := !copy_written[e][l];
  else
    undefine bank.read_entry;
    bank.read_flag := false;
    undefine bank.probe_entry;
    probe_empty := true;
  end;
end;

-- one call is one clock cycle. Every register is computed from the values held
-- at the start of the cycle (now), as the flops of the design are.
procedure clock(issue: slot_r; retire: entry_count_t; pick: entry_count_t; answer: boolean);
var
  now: bank_r;
  retiring: boolean;
  evict: boolean;
  victim: entry_t;
  target: entry_t;
  found: boolean;
  allocated: boolean;
  waiting: boolean;
  closing: boolean;
  memory_row: row_t;
  reading: boolean;
  read_row: entry_t;
  read_line: line_t;
  read_count: read_count_t;
  answer_at: 0..WRITES + 1;
  b: block_t;
begin
  now := bank;
  closing := close_next;
  lookup_took_victim := false;

  -- retire frees the entry, releases what is held on it and puts the block into memory
  retiring := retire != ENTRIES;
  if retiring then
    assert now.entry[retire].state = WAIT "retire for an entry that is not waiting";
    b := now.entry[retire].block;
    if protect & b = protect_block then
      error "probed block changed in memory within the hold";
    end;
    for l: line_t do
      for k: byte_t do
        if copy_valid[retire][l][k] then
          memory[b][l][k] := copy_value[retire][l][k];
        end;
      end;
    end;
    clear_entry(retire);
    for f: entry_t do
      if now.entry[f].held & now.entry[f].hold_on = retire then
        bank.entry[f].held := false;
        undefine bank.entry[f].hold_on;
      end;
    end;
  end;

  -- one eviction decision a cycle, from the entry state at the start of the cycle
  evict := false;
  if config = THRESHOLD_TWO then
    for i: entry_t do
      if !evict & i < now.open_count & now.open_count >= 2 then
        if !now.entry[now.age[i]].held & !now.entry[now.age[i]].forward_held then
          evict := true;
          victim := now.age[i];
        end;
      end;
    end;
  elsif pick != ENTRIES then
    evict := true;
    victim := pick;
  end;
  if evict then
    assert now.entry[victim].state = OPEN & !now.entry[victim].held "victim not eligible";
    assert !now.entry[victim].forward_held "probed entry evicted within its hold";
    bank.entry[victim].state := QUEUED;
    bank.victims[bank.victim_count] := victim;
    bank.victim_count := bank.victim_count + 1;
    age_remove(victim);
  end;

  -- match stage: a write merges into the open entry of its block or takes the lowest free one
  clear_write(bank.match);
  if now.input.op = WRITE then
    alias w: now.input do
      found := false;
      for f: entry_t do
        if now.entry[f].state = OPEN & now.entry[f].block = w.block then
          found := true;
          target := f;
        end;
      end;
      allocated := !found;
      if allocated then
        for f: entry_t do
          if !found & now.entry[f].state = FREE then
            found := true;
            target := f;
          end;
        end;
        assert found "write finds no free entry";
        bank.entry[target].state := OPEN;
        bank.entry[target].block := w.block;
        for l: line_t do
          bank.entry[target].written[l] := false;
        end;
        bank.entry[target].held := false;
        bank.entry[target].forward_held := false;
        for f: entry_t do
          if in_flight(now.entry[f].state) & now.entry[f].block = w.block
             & !(retiring & retire = f) then
            bank.entry[target].held := true;
            bank.entry[target].hold_on := f;
          end;
        end;
        bank.age[bank.open_count] := target;
        bank.open_count := bank.open_count + 1;
        for l: line_t do
          copy_written[target][l] := false;
          for k: byte_t do
            copy_valid[target][l][k] := false;
          end;
        end;
        undefine copy_value[target];
      end;
      bank.match.valid := true;
      bank.match.entry := target;
      bank.match.line := w.line;
      if allocated then
        bank.match.first := true;
      else
        bank.match.first := !now.entry[target].written[w.line];
      end;
      bank.match.strobe := w.strobe;
      bank.match.value := w.value;
      bank.entry[target].written[w.line] := true;
      copy_written[target][w.line] := true;
      for k: byte_t do
        if w.strobe[k] then
          copy_valid[target][w.line][k] := true;
          copy_value[target][w.line][k] := w.value;
        end;
      end;
    end;
  end;

  -- lookup: only in-flight entries are waited for, the victim of this cycle among them
  if now.input.op = PROBE then
    assert !now.probe_busy & !now.read_pending & !now.probe_open "second probe in the bank";
    bank.probe_open := true;
    waiting := false;
    for f: entry_t do
      if (in_flight(now.entry[f].state) | (evict & victim = f))
         & now.entry[f].block = now.input.block & !(retiring & retire = f) then
        waiting := true;
        bank.wait_entry := f;
        lookup_took_victim := evict & victim = f;
      end;
    end;
    if waiting then
      bank.probe_busy := true;
      bank.probe_block := now.input.block;
      bank.probe_line := now.input.line;
      probe_waited := true;
      probe_wait_entry := bank.wait_entry;
    else
      found := false;
      for f: entry_t do
        if now.entry[f].state = OPEN & now.entry[f].block = now.input.block then
          found := true;
          target := f;
        end;
      end;
      if found then
        capture(true, target, now.input.line, now.entry[target].written[now.input.line]);
      else
        -- miss
        bank.fwd_valid := true;
        bank.fwd_hit := false;
        for k: byte_t do
          bank.fwd_data[k] := 0;
          bank.fwd_mask[k] := false;
        end;
        bank.probe_found := false;
        undefine bank.probe_entry;
      end;
    end;
  end;

  -- a close starts the hold window again
  if now.input.op = CLOSE then
    bank.probe_open := false;
    bank.hold_count := HOLD_WINDOW;
    protect_left := HOLD_WINDOW;
  end;

  -- end of the wait: the open entry held on the retiring one is taken instead
  if now.probe_busy & retiring & retire = now.wait_entry then
    bank.probe_busy := false;
    undefine bank.probe_block;
    undefine bank.wait_entry;
    undefine bank.probe_line;
    found := false;
    for f: entry_t do
      if now.entry[f].state = OPEN & now.entry[f].held & now.entry[f].hold_on = retire then
        found := true;
        target := f;
      end;
    end;
    if found then
      capture(true, target, now.probe_line, now.entry[target].written[now.probe_line]);
    else
      capture(false, 0, now.probe_line, false);
    end;
  end;

  -- the stream's grant reads the oldest victim, one row a cycle
  reading := false;
  if now.grant then
    assert now.victim_count > 0 & !now.stream_busy "grant with no victim queued";
    reading := true;
    read_row := now.victims[0];
    bank.entry[read_row].state := STREAM;
    for i: entry_t do
      if i + 1 < bank.victim_count then
        bank.victims[i] := bank.victims[i + 1];
      end;
    end;
    bank.victim_count := bank.victim_count - 1;
    undefine bank.victims[bank.victim_count];
    read_count := 0;
  elsif now.stream_busy then
    reading := true;
    read_row := now.stream_entry;
    read_count := now.stream_read;
  end;
  -- a stream keeps the read port for STREAM_READS cycles, taking the lines in turn
  if reading then
    read_line := read_count % LINES;
  end;
  if reading then
    assert !(now.write.valid & now.write.entry = read_row & now.write.line = read_line)
           "SRAM row read and written in one cycle";
    for k: byte_t do
      if copy_valid[read_row][read_line][k] then
        assert now.sram_valid[read_row][read_line][k]
               & now.sram_data[read_row][read_line][k] = copy_value[read_row][read_line][k]
               "stream reads a line that differs from its writes";
      end;
    end;
    if probe_outstanding then
      probe_streamed := true;
    end;
    if read_count = STREAM_READS - 1 then
      bank.stream_busy := false;
      undefine bank.stream_entry;
      undefine bank.stream_read;
      bank.entry[read_row].state := WAIT;
    else
      bank.stream_busy := true;
      bank.stream_entry := read_row;
      bank.stream_read := read_count + 1;
    end;
  end;

  -- forwarding read: from two edges after the capture, on a free port and not on a row being written
  if now.read_pending then
    assert now.read_age < READ_AGE_MAX "forwarding read not taken";
    bank.read_age := now.read_age + 1;
    if now.read_delay > 0 then
      bank.read_delay := 0;
    elsif !reading & now.read_found & now.write.valid & now.write.entry = now.read_entry
          & now.write.line = now.read_line then
      bank.read_skips := now.read_skips + 1;
    elsif !reading & !(now.read_found & now.write.valid & now.write.entry = now.read_entry
                       & now.write.line = now.read_line) then
      if now.read_found then
        alias e: now.read_entry do alias l: now.read_line do
          assert now.entry[e].state = OPEN & now.entry[e].forward_held "forwarding read of an entry that is not open and held";
          assert !(now.write.valid & now.write.entry = e & now.write.line = l) "SRAM row read and written in one cycle";
          for k: byte_t do
            bank.fwd_mask[k] := now.read_flag & now.sram_valid[e][l][k];
            if bank.fwd_mask[k] then
              bank.fwd_data[k] := now.sram_data[e][l][k];
            else
              bank.fwd_data[k] := 0;
            end;
          end;
        end end;
      else
        for k: byte_t do
          bank.fwd_data[k] := 0;
          bank.fwd_mask[k] := false;
        end;
      end;
      -- a grant sent before ev_req fell keeps the port up to STREAM_READS cycles after the capture
      assert bank.read_age <= 2 + STREAM_READS + now.read_skips "forwarding read later than the stated slot";
      bank.fwd_valid := true;
      bank.fwd_hit := true;
      bank.read_pending := false;
      undefine bank.read_age;
      undefine bank.read_skips;
      bank.read_found := false;
      undefine bank.read_entry;
      undefine bank.read_line;
      undefine bank.read_flag;
      bank.read_delay := 0;

      -- only a read entry is held, so a copy opened after a capture that found none is not watched
      if now.read_found then
        protect := true;
        protect_block := probe_block;
      end;
    end;
  end;

  -- SRAM write registers, then the SRAMs; the first write of a line writes its whole valid row
  bank.write := now.match;
  if now.write.valid then
    alias w: now.write do
      for k: byte_t do
        if w.first then
          bank.sram_valid[w.entry][w.line][k] := w.strobe[k];
        elsif w.strobe[k] then
          bank.sram_valid[w.entry][w.line][k] := true;
        end;
        if w.strobe[k] then
          bank.sram_data[w.entry][w.line][k] := w.value;
        end;
      end;
    end;
  end;

  -- forward holds end with the window, except the one of a probe still open
  if now.hold_count > 0 & now.input.op != CLOSE then
    bank.hold_count := now.hold_count - 1;
    if now.hold_count = 1 then
      for f: entry_t do
        if !(bank.probe_open & bank.probe_found & bank.probe_entry = f) then
          bank.entry[f].forward_held := false;
        end;
      end;
    end;
  end;
  if protect & now.input.op != CLOSE & !bank.probe_open & protect_left > 0 then
    protect_left := protect_left - 1;
    if protect_left = 0 then
      protect := false;
      undefine protect_block;
    end;
  end;

  -- ev_req stays low with a probe in the input register and while a read is pending
  bank.ev_req := now.victim_count > 0 & !now.stream_busy
               & now.input.op != PROBE & !bank.read_pending;

  -- the top takes the bank's answer, and passes it on up to TOP_LAG cycles later
  if now.fwd_valid then
    assert probe_outstanding "probe answer with no probe";
    if now.fwd_hit then
      answer_at := answer_count(now.fwd_data, now.fwd_mask);
      assert answer_at <= WRITES "answer is not the block after the writes up to the probe or later";
      for k: byte_t do
        assert now.fwd_mask[k] | now.fwd_data[k] = 0 "byte outside the mask is not 0";
      end;
      if !probe_waited & !probe_streamed then
        assert answer_at = probe_count "answer with no wait and no stream is not exact";
      end;
      if !probe_waited & probe_empty then
        assert forall k: byte_t do !now.fwd_mask[k] end "line with no write before the lookup is forwarded";
      end;
    else
      memory_row := after_writes(probe_block, probe_line, probe_count);
      for k: byte_t do
        assert memory[probe_block][probe_line][k] = memory_row[k]
               "probe miss while a write before it is not in memory";
      end;
    end;
    top_wait := true;
    top_lag := 0;
    bank.fwd_valid := false;
    undefine bank.fwd_hit;
    undefine bank.fwd_data;
    undefine bank.fwd_mask;
  elsif top_wait & (answer | top_lag = TOP_LAG) then
    top_wait := false;
    undefine top_lag;
    probe_outstanding := false;
    close_next := true;
  elsif top_wait then
    top_lag := top_lag + 1;
  end;

  -- port flops take what the top drove last cycle
  bank.input := steer;
  bank.grant := grant_out;

  -- steer register: a close goes ahead of any operation
  if closing then
    clear_slot(steer);
    steer.op := CLOSE;
    close_next := false;
  else
    steer := issue;
  end;

  -- the arbiter grants as soon as it may, because no other bank competes
  grant_out := now.ev_req & grant_gap = 0;
  if grant_out then
    grant_gap := GRANT_GAP - 1;
  elsif grant_gap > 0 then
    grant_gap := grant_gap - 1;
  end;
end;

-- each write has its own value, its number in the order accepted. One write
-- in a run may have a strobe of zeros, which sets the line's written flag only.
ruleset b: block_t; l: line_t; s: strobe_t; retire: entry_count_t; pick: entry_count_t; answer: boolean do
  rule "write"
    writes_done < WRITES & !close_next & entry_sure() & (s = 1 | !empty_write_done)
    & environment_allowed(retire, pick, answer)
  ==>
  var
    issue: slot_r;
  begin
    issue.op := WRITE;
    issue.block := b;
    issue.line := l;
    issue.strobe := strobe_bits(s);
    issue.value := writes_done + 1;
    clock(issue, retire, pick, answer);

    writes_done := writes_done + 1;
    if s = 0 then
      empty_write_done := true;
    end;
    log_block[writes_done] := b;
    log_line[writes_done] := l;
    log_strobe[writes_done] := strobe_bits(s);
  end;
end;

ruleset b: block_t; l: line_t; retire: entry_count_t; pick: entry_count_t; answer: boolean do
  rule "probe"
    probes_left > 0 & !probe_outstanding & !close_next
    & environment_allowed(retire, pick, answer)
  ==>
  var
    issue: slot_r;
  begin
    clear_slot(issue);
    issue.op := PROBE;
    issue.block := b;
    issue.line := l;
    clock(issue, retire, pick, answer);

    probes_left := probes_left - 1;
    probe_outstanding := true;
    probe_block := b;
    probe_line := l;
    probe_count := writes_done;
    probe_waited := false;
    undefine probe_wait_entry;
    probe_streamed := false;
    undefine probe_empty;
  end;
end;

-- after the last operation a state that only repeats itself without having
-- settled is a deadlock, so a settled one flips settle_tick
ruleset retire: entry_count_t; pick: entry_count_t; answer: boolean do
  rule "no operation"
    environment_allowed(retire, pick, answer)
  ==>
  var
    issue: slot_r;
    quiet: boolean;
  begin
    quiet := exhausted() & settled();
    clear_slot(issue);
    clock(issue, retire, pick, answer);
    if quiet then
      settle_tick := !settle_tick;
    end;
  end;
end;

-- checks

invariant "one open and one in-flight copy per block"
  forall e: entry_t do forall f: entry_t do
    (e != f & bank.entry[e].state != FREE & bank.entry[f].state != FREE
     & bank.entry[e].block = bank.entry[f].block)
    -> (in_flight(bank.entry[e].state) != in_flight(bank.entry[f].state))
  end end;

invariant "forward hold only on an open entry"
  forall e: entry_t do
    bank.entry[e].forward_held -> bank.entry[e].state = OPEN
  end;

invariant "probe waits only on an in-flight entry"
  bank.probe_busy -> in_flight(bank.entry[bank.wait_entry].state);

-- scenarios the run must reach

cover "forwarding read after a stream"
  bank.read_pending & bank.read_delay = 0 & bank.stream_busy;

cover "forwarding read skips a write of its row"
  bank.read_pending & bank.read_found & bank.read_delay = 0
  & bank.write.valid & bank.write.entry = bank.read_entry & bank.write.line = bank.read_line
  & !bank.stream_busy & !bank.grant;

cover "stale valid row under a clear flag"
  bank.read_pending & bank.read_found & !bank.read_flag
  & exists k: byte_t do bank.sram_valid[bank.read_entry][bank.read_line][k] end;

cover "probe waits on an in-flight entry with an open one held on it"
  bank.probe_busy & exists e: entry_t do bank.entry[e].state = OPEN & bank.entry[e].held end;

cover "wait ends with no open entry"
  bank.read_pending & !bank.read_found;

cover "victim of the lookup cycle waited for"
  bank.probe_busy & lookup_took_victim;

cover "another block takes the entry that the probe waited on before the read"
  bank.read_pending & probe_waited & bank.entry[probe_wait_entry].state = OPEN
  & bank.entry[probe_wait_entry].block != probe_block;

cover "probe looks up in the cycle its block's copy retires"
  bank.input.op = PROBE & exists e: entry_t do
    bank.entry[e].state = WAIT & bank.entry[e].block = bank.input.block
    & exists f: entry_t do bank.entry[f].state = OPEN & bank.entry[f].held end
  end;

cover "answer holds a write accepted after the probe"
  bank.fwd_valid & bank.fwd_hit & answer_count(bank.fwd_data, bank.fwd_mask) > probe_count
  & answer_count(bank.fwd_data, bank.fwd_mask) <= WRITES;

cover "probed entry held past the answer"
  !probe_outstanding & exists e: entry_t do bank.entry[e].forward_held end
  & bank.open_count = 2;

ruleset c: config_t do
  startstate "configuration"
  begin
    config := c;
    for e: entry_t do
      clear_entry(e);
      for l: line_t do
        for k: byte_t do
          bank.sram_data[e][l][k] := POWER_UP;
          bank.sram_valid[e][l][k] := true;
        end;
      end;
    end;
    clear_slot(bank.input);
    bank.grant := false;
    undefine bank.age;
    bank.open_count := 0;
    undefine bank.victims;
    bank.victim_count := 0;
    clear_write(bank.match);
    clear_write(bank.write);
    bank.stream_busy := false;
    undefine bank.stream_entry;
    undefine bank.stream_read;
    bank.probe_busy := false;
    undefine bank.probe_block;
    undefine bank.probe_line;
    undefine bank.wait_entry;
    bank.read_pending := false;
    bank.read_found := false;
    undefine bank.read_entry;
    undefine bank.read_line;
    undefine bank.read_flag;
    bank.read_delay := 0;
    undefine bank.read_age;
    undefine bank.read_skips;
    bank.probe_open := false;
    bank.probe_found := false;
    undefine bank.probe_entry;
    bank.hold_count := 0;
    bank.ev_req := false;
    bank.fwd_valid := false;
    undefine bank.fwd_hit;
    undefine bank.fwd_data;
    undefine bank.fwd_mask;

    clear_slot(steer);
    grant_out := false;
    grant_gap := 0;
    top_wait := false;
    undefine top_lag;
    close_next := false;

    writes_done := 0;
    empty_write_done := false;
    probes_left := PROBES;
    probe_outstanding := false;
    undefine log_block;
    undefine log_line;
    undefine log_strobe;
    for b: block_t do
      for l: line_t do
        for k: byte_t do
          memory[b][l][k] := 0;
        end;
      end;
    end;
    undefine probe_block;
    undefine probe_line;
    probe_count := 0;
    probe_waited := false;
    undefine probe_wait_entry;
    probe_streamed := false;
    undefine probe_empty;
    lookup_took_victim := false;
    protect := false;
    undefine protect_block;
    protect_left := 0;
    settle_tick := false;
  end;
end;
