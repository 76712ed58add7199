const
  ENTRIES: 4;
  BLOCKS: 3;
  LINES: 2;
  RESERVE: 2;
  GRANT_GAP: 4;
  TIMEOUT_MAX: 2;
  WRITES: 5;
  PROBES: 1;

type
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  block_t: scalarset(BLOCKS);
  line_t: 0..LINES-1;
  line_count_t: 0..LINES;
  value_t: 0..1;
  idle_t: 0..TIMEOUT_MAX;
  gap_t: 0..GRANT_GAP;
  budget_t: 0..WRITES;

  config_t: enum { THRESHOLD_EVICTION, IN_STOP_EVICTION, TIMEOUT_EVICTION,
                   DRAIN_EVICTION };
  entry_state_t: enum { FREE, OPEN, QUEUED, STREAM, WAIT };
  codec_state_t: enum { C_NONE, C_FILL, C_ENCODED };

  slot_r: record
    valid: boolean;
    probe: boolean;
    block: block_t;
    line: line_t;
    value: value_t;
  end;

  sram_write_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    value: value_t;
  end;

  line_port_r: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    value: value_t;
  end;

  entry_port_r: record
    valid: boolean;
    entry: entry_t;
  end;

  entry_r: record
    state: entry_state_t;
    block: block_t;
    written: array [line_t] of boolean;
    held: boolean;
    hold_on: entry_t;
    drain: boolean;
    idle: idle_t;
    newest: boolean;
  end;

  bank_r: record
    -- port flops
    input: slot_r;
    fill: line_port_r;
    retire: entry_port_r;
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
    sram: array [entry_t] of array [line_t] of value_t;

    -- eviction stream
    stream_busy: boolean;
    stream_entry: entry_t;
    stream_line: line_t;

    -- probe register
    probe_busy: boolean;
    probe_block: block_t;
    probe_wait: array [entry_t] of boolean;

    -- output flops
    in_stop: boolean;
    ev_req: boolean;
    fwd_valid: boolean;
    fwd_hit: boolean;
  end;

var
  -- configuration, fixed for a run
  threshold: 2..BLOCKS + 1;
  timeout: idle_t;
  drain: boolean;

  bank: bank_r;

  -- top flops that drive the bank ports
  steer: slot_r;
  fill_line_out: line_port_r;
  retire_out: entry_port_r;
  grant_out: boolean;
  grant_gap: gap_t;

  -- what the cache controller may still issue, and its probe
  writes_left: budget_t;
  probes_left: budget_t;
  probe_outstanding: boolean;
  probe_target: block_t;

  -- codec work owed to each streamed entry, and the fill in progress
  codec: array [entry_t] of codec_state_t;
  fill_busy: boolean;
  fill_entry: entry_t;
  fill_next: line_count_t;

  -- reference values for the checks
  copy: array [entry_t] of array [line_t] of value_t;
  last_data: array [block_t] of array [line_t] of value_t;
  memory: array [block_t] of array [line_t] of value_t;
  probe_newer: array [line_t] of boolean;
  settle_tick: boolean;

-- common functions

function in_flight(s: entry_state_t): boolean;
begin
  return s = QUEUED | s = STREAM | s = WAIT;
end;

function full(e: entry_t): boolean;
begin
  return forall l: line_t do bank.entry[e].written[l] end;
end;

function retire_allowed(r: entry_count_t): boolean;
begin
  if r = ENTRIES then
    return true;
  end;
  return codec[r] = C_ENCODED;
end;

function fill_allowed(fill: boolean): boolean;
begin
  if !fill then
    return true;
  end;
  return fill_busy | exists e: entry_t do codec[e] = C_FILL end;
end;

-- once a fill has started its lines follow on consecutive cycles
function fill_forced(fill: boolean): boolean;
begin
  return fill | !fill_busy;
end;

-- the cache controller has issued its last operation and it has left the input register
function exhausted(): boolean;
begin
  return writes_left = 0 & probes_left = 0 & !steer.valid & !bank.input.valid;
end;

function settled(): boolean;
begin
  return !bank.in_stop & !probe_outstanding
       & ((timeout = 0 & !drain) | forall e: entry_t do bank.entry[e].state = FREE end);
end;

function eager_fill(): boolean;
begin
  return fill_busy | exists e: entry_t do codec[e] = C_FILL end;
end;

function eager_retire(): entry_count_t;
begin
  for e: entry_t do
    if codec[e] = C_ENCODED then
      return e;
    end;
  end;
  return ENTRIES;
end;

function idle(): boolean;
begin
  return (forall e: entry_t do bank.entry[e].state = FREE end)
       & !steer.valid & !bank.input.valid
       & !bank.match.valid & !bank.write.valid
       & !bank.probe_busy & !bank.fwd_valid & !probe_outstanding;
end;

procedure clear_slot(var s: slot_r);
begin
  s.valid := false;
  undefine s.probe;
  undefine s.block;
  undefine s.line;
  undefine s.value;
end;

procedure clear_write(var w: sram_write_r);
begin
  w.valid := false;
  undefine w.entry;
  undefine w.line;
  undefine w.value;
end;

procedure clear_line_port(var p: line_port_r);
begin
  p.valid := false;
  undefine p.entry;
  undefine p.line;
  undefine p.value;
end;

procedure clear_entry_port(var p: entry_port_r);
begin
  p.valid := false;
  undefine p.entry;
end;

procedure clear_entry(e: entry_t);
begin
  bank.entry[e].state := FREE;
  undefine bank.entry[e].block;
  undefine bank.entry[e].written;
  bank.entry[e].held := false;
  undefine bank.entry[e].hold_on;
  bank.entry[e].drain := false;
  undefine bank.entry[e].idle;
  bank.entry[e].newest := false;
  undefine bank.sram[e];
  undefine copy[e];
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

-- one call is one clock cycle. Every register is computed from the values held
-- at the start of the cycle (now), as the flops of the design are.
procedure clock(issue: slot_r; fill: boolean; retire: entry_count_t);
var
  now: bank_r;
  target: entry_t;
  found: boolean;
  victim: entry_t;
  evict: boolean;
  free_count: entry_count_t;
  retiring: boolean;
  grant: boolean;
  reading: boolean;
  read_entry: entry_t;
  read_line: line_t;
  e: entry_t;
begin
  now := bank;

  -- retire frees the entry and whatever waits on it
  retiring := now.retire.valid;
  if retiring then
    e := now.retire.entry;
    assert now.entry[e].state = WAIT "retire for an entry that is not waiting";
    clear_entry(e);
    for f: entry_t do
      if now.entry[f].held & now.entry[f].hold_on = e then
        bank.entry[f].held := false;
        undefine bank.entry[f].hold_on;
      end;
    end;
    if now.probe_busy & now.probe_wait[e] then
      bank.probe_wait[e] := false;
    end;
  end;

  -- match stage merges into the open entry of the block or allocates the lowest free one
  clear_write(bank.match);
  if now.input.valid & !now.input.probe then
    alias w: now.input do
      found := false;
      for f: entry_t do
        if now.entry[f].state = OPEN & now.entry[f].block = w.block then
          assert !found "two open entries match one write";
          found := true;
          target := f;
        end;
      end;
      if found then
        bank.entry[target].idle := 0;
      else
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
        bank.entry[target].idle := 0;
        bank.entry[target].held := false;
        -- an in-flight copy that retires in this cycle no longer holds the new one
        for f: entry_t do
          if in_flight(now.entry[f].state) & now.entry[f].block = w.block
             & !(retiring & now.retire.entry = f) then
            bank.entry[target].held := true;
            bank.entry[target].hold_on := f;
          end;
        end;
        for f: entry_t do
          bank.entry[f].newest := f = target;
        end;
        bank.age[now.open_count] := target;
        bank.open_count := now.open_count + 1;
      end;
      bank.entry[target].written[w.line] := true;
      copy[target][w.line] := w.value;
      bank.match.valid := true;
      bank.match.entry := target;
      bank.match.line := w.line;
      bank.match.value := w.value;
    end;
  end;

  -- a fill line takes the match-stage slot that the top left empty for it
  if now.fill.valid then
    alias p: now.fill do
      assert !(now.input.valid & !now.input.probe) "fill line and write in the match stage together";
      assert now.entry[p.entry].state = WAIT "fill for an entry that is not waiting";
      if !now.entry[p.entry].written[p.line] then
        bank.entry[p.entry].written[p.line] := true;
        copy[p.entry][p.line] := p.value;
        bank.match.valid := true;
        bank.match.entry := p.entry;
        bank.match.line := p.line;
        bank.match.value := p.value;
      end;
      if p.line = LINES - 1 then
        bank.entry[p.entry].state := QUEUED;
        bank.victims[bank.victim_count] := p.entry;
        bank.victim_count := bank.victim_count + 1;
      end;
    end;
  end;

  -- probe lookup records every copy of the block except one retiring in this cycle
  bank.fwd_valid := false;
  undefine bank.fwd_hit;
  if now.input.valid & now.input.probe then
    assert !now.probe_busy "second probe in the bank";
    found := false;
    for f: entry_t do
      if now.entry[f].state != FREE & now.entry[f].block = now.input.block
         & !(retiring & now.retire.entry = f) then
        found := true;
        bank.probe_wait[f] := true;
        if now.entry[f].state = OPEN then
          bank.entry[f].drain := true;
        end;
      end;
    end;
    if found then
      bank.probe_busy := true;
      bank.probe_block := now.input.block;
    else
      for l: line_t do
        if !probe_newer[l] then
          assert memory[now.input.block][l] = last_data[now.input.block][l] "probe miss answered before memory held the probed writes";
        end;
      end;
      bank.fwd_valid := true;
      bank.fwd_hit := false;
    end;
  end;

  -- hit answered once every recorded copy has retired
  if now.probe_busy & !(exists f: entry_t do bank.probe_wait[f] end) then
    for l: line_t do
      if !probe_newer[l] then
        assert memory[now.probe_block][l] = last_data[now.probe_block][l] "probe hit answered before memory held the probed writes";
      end;
    end;
    bank.probe_busy := false;
    undefine bank.probe_block;
    bank.fwd_valid := true;
    bank.fwd_hit := true;
  end;

  -- one eviction decision a cycle, by probe drain, in_stop, timeout, then
  -- threshold or drain. The in_stop eviction passes over the entry allocated
  -- last, which stands last in the age order when it is open.
  evict := false;
  for f: entry_t do
    if !evict & now.entry[f].state = OPEN & !now.entry[f].held & now.entry[f].drain then
      evict := true;
      victim := f;
    end;
  end;
  for i: entry_t do
    if !evict & i < now.open_count then
      if !now.entry[now.age[i]].held & !now.entry[now.age[i]].newest
         & (now.in_stop & !now.stream_busy & now.victim_count = 0) then
        evict := true;
        victim := now.age[i];
      end;
    end;
  end;
  for f: entry_t do
    if !evict & timeout != 0 & now.entry[f].state = OPEN & !now.entry[f].held
       & now.entry[f].idle >= timeout then
      evict := true;
      victim := f;
    end;
  end;
  for i: entry_t do
    if !evict & i < now.open_count then
      if !now.entry[now.age[i]].held & (now.open_count >= threshold | drain) then
        evict := true;
        victim := now.age[i];
      end;
    end;
  end;
  if evict then
    for f: entry_t do
      if f != victim & in_flight(now.entry[f].state) then
        assert now.entry[f].block != now.entry[victim].block "open copy evicted while a copy of the block is in flight";
      end;
    end;
    bank.entry[victim].state := QUEUED;
    bank.entry[victim].drain := false;
    undefine bank.entry[victim].idle;
    bank.victims[bank.victim_count] := victim;
    bank.victim_count := bank.victim_count + 1;
    age_remove(victim);
  end;

  -- the registered grant reads line 0 of the oldest victim, then one line a cycle
  reading := false;
  if now.grant then
    assert now.victim_count > 0 & !now.stream_busy "grant with no victim queued";
    reading := true;
    read_entry := now.victims[0];
    read_line := 0;
    bank.entry[read_entry].state := STREAM;
    for i: entry_t do
      if i + 1 < bank.victim_count then
        bank.victims[i] := bank.victims[i + 1];
      end;
    end;
    bank.victim_count := bank.victim_count - 1;
    undefine bank.victims[bank.victim_count];
  elsif now.stream_busy then
    reading := true;
    read_entry := now.stream_entry;
    read_line := now.stream_line;
  end;
  if reading then
    if now.entry[read_entry].written[read_line] then
      assert !isundefined(now.sram[read_entry][read_line])
             & now.sram[read_entry][read_line] = copy[read_entry][read_line]
             "stream reads a line that differs from its writes";
    end;
    assert !(now.write.valid & now.write.entry = read_entry & now.write.line = read_line) "SRAM row read and written in one cycle";
    if read_line = LINES - 1 then
      if forall k: line_t do now.entry[read_entry].written[k] end then
        codec[read_entry] := C_ENCODED;
      else
        codec[read_entry] := C_FILL;
      end;
      bank.stream_busy := false;
      undefine bank.stream_entry;
      undefine bank.stream_line;
      bank.entry[read_entry].state := WAIT;
    else
      bank.stream_busy := true;
      bank.stream_entry := read_entry;
      bank.stream_line := read_line + 1;
    end;
  end;

  -- SRAM write registers, then the SRAM
  bank.write := now.match;
  if now.write.valid then
    bank.sram[now.write.entry][now.write.line] := now.write.value;
  end;

  -- idle counters of open entries, which stop at the timeout
  for f: entry_t do
    if now.entry[f].state = OPEN & bank.entry[f].state = OPEN
       & !(bank.match.valid & bank.match.entry = f) then
      if now.entry[f].idle < timeout then
        bank.entry[f].idle := now.entry[f].idle + 1;
      end;
    end;
  end;

  -- output flops
  free_count := 0;
  for f: entry_t do
    if bank.entry[f].state = FREE then
      free_count := free_count + 1;
    end;
  end;
  bank.in_stop := free_count <= RESERVE;
  bank.ev_req := now.victim_count > 0 & !now.stream_busy;

  -- port flops take what the top drove last cycle
  bank.input := steer;
  bank.fill := fill_line_out;
  bank.retire := retire_out;
  bank.grant := grant_out;

  -- fwd_valid frees the probe channel
  if now.fwd_valid then
    assert probe_outstanding "probe answer with no probe";
    probe_outstanding := false;
    undefine probe_target;
    undefine probe_newer;
  end;

  -- steer register, and an arbiter that grants as soon as it may because no other bank competes
  steer := issue;
  grant := now.ev_req & grant_gap = 0;
  grant_out := grant;
  if grant then
    grant_gap := GRANT_GAP - 1;
  elsif grant_gap > 0 then
    grant_gap := grant_gap - 1;
  end;

  -- next fill line, with the data read from memory
  clear_line_port(fill_line_out);
  if fill then
    if !fill_busy then
      for f: entry_t do
        if !fill_busy & codec[f] = C_FILL then
          fill_busy := true;
          fill_entry := f;
          fill_next := 0;
          codec[f] := C_NONE;
        end;
      end;
    end;
    fill_line_out.valid := true;
    fill_line_out.entry := fill_entry;
    fill_line_out.line := fill_next;
    fill_line_out.value := memory[now.entry[fill_entry].block][fill_next];
    if fill_next = LINES - 1 then
      fill_busy := false;
      undefine fill_entry;
      undefine fill_next;
    else
      fill_next := fill_next + 1;
    end;
  end;

  -- retire once the block is in memory
  clear_entry_port(retire_out);
  if retire != ENTRIES then
    retire_out.valid := true;
    retire_out.entry := retire;
    codec[retire] := C_NONE;
    memory[now.entry[retire].block] := copy[retire];
  end;
end;

-- each write flips the value of its line, so that a lost write always shows in memory
ruleset b: block_t; line: line_t; fill: boolean; retire: entry_count_t do
  rule "write"
    writes_left > 0 & !bank.in_stop & !fill
    & fill_allowed(fill) & fill_forced(fill) & retire_allowed(retire)
  ==>
  var
    issue: slot_r;
  begin
    issue.valid := true;
    issue.probe := false;
    issue.block := b;
    issue.line := line;
    issue.value := 1 - last_data[b][line];
    clock(issue, fill, retire);

    writes_left := writes_left - 1;
    last_data[b][line] := issue.value;
    if probe_outstanding & probe_target = b then
      probe_newer[line] := true;
    end;
  end;
end;

ruleset b: block_t; fill: boolean; retire: entry_count_t do
  rule "probe"
    probes_left > 0 & !probe_outstanding
    & fill_allowed(fill) & fill_forced(fill) & retire_allowed(retire)
  ==>
  var
    issue: slot_r;
  begin
    clear_slot(issue);
    issue.valid := true;
    issue.probe := true;
    issue.block := b;
    clock(issue, fill, retire);

    probes_left := probes_left - 1;
    probe_outstanding := true;
    probe_target := b;
    for l: line_t do
      probe_newer[l] := false;
    end;
  end;
end;

-- after the last operation the codec answers at once, so the bank runs on
-- its own. A state that then repeats itself without having settled is
-- reported as a deadlock, so a settled one flips settle_tick to stay clear
-- of that report.
ruleset fill: boolean; retire: entry_count_t do
  rule "no operation"
    fill_allowed(fill) & fill_forced(fill) & retire_allowed(retire)
    & (!exhausted() | (fill = eager_fill() & retire = eager_retire()))
  ==>
  var
    issue: slot_r;
    quiet: boolean;
  begin
    quiet := exhausted() & settled();
    clear_slot(issue);
    clock(issue, fill, retire);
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

invariant "held only on the in-flight copy of the block"
  forall e: entry_t do
    bank.entry[e].held ->
      (bank.entry[e].state = OPEN
       & in_flight(bank.entry[bank.entry[e].hold_on].state)
       & bank.entry[bank.entry[e].hold_on].block = bank.entry[e].block)
  end;

invariant "open copy held while its block is in flight"
  forall e: entry_t do forall f: entry_t do
    (bank.entry[e].state = OPEN & in_flight(bank.entry[f].state)
     & bank.entry[e].block = bank.entry[f].block)
    -> bank.entry[e].held
  end end;

invariant "probe waits only on allocated entries"
  forall e: entry_t do
    (bank.probe_busy & bank.probe_wait[e]) -> bank.entry[e].state != FREE
  end;

invariant "memory holds the last writes when idle"
  idle() ->
    forall b: block_t do forall l: line_t do
      memory[b][l] = last_data[b][l]
    end end;

-- scenarios the run must reach

cover "write merged in the cycle of its eviction decision"
  exists e: entry_t do
    bank.entry[e].state = QUEUED & bank.match.valid & bank.match.entry = e
  end;

cover "every entry allocated"
  forall e: entry_t do bank.entry[e].state != FREE end;

cover "open copy held"
  exists e: entry_t do bank.entry[e].held end;

cover "fill line in the match stage"
  bank.fill.valid;

cover "probe waits on an open and an in-flight copy"
  exists e: entry_t do exists f: entry_t do
    bank.probe_wait[e] & bank.probe_wait[f]
    & bank.entry[e].state = OPEN & in_flight(bank.entry[f].state)
  end end;

cover "two victims queued"
  bank.victim_count = 2;

cover "write allocates in the cycle its in-flight copy retires"
  bank.retire.valid & bank.input.valid & !bank.input.probe
  & bank.entry[bank.retire.entry].block = bank.input.block
  & !(exists e: entry_t do bank.entry[e].state = OPEN & bank.entry[e].block = bank.input.block end);

cover "probe looks up in the cycle a copy of its block retires"
  bank.retire.valid & bank.input.valid & bank.input.probe
  & bank.entry[bank.retire.entry].block = bank.input.block;

cover "in_stop evicts"
  bank.in_stop & !bank.stream_busy & bank.victim_count = 0
  & exists e: entry_t do
      bank.entry[e].state = OPEN & !bank.entry[e].held & !bank.entry[e].newest
    end;

cover "in_stop passes over the entry allocated last"
  bank.in_stop & !bank.stream_busy & bank.victim_count = 0
  & (exists e: entry_t do bank.entry[e].state = OPEN & bank.entry[e].newest end)
  & !(exists e: entry_t do
        bank.entry[e].state = OPEN & !bank.entry[e].held & !bank.entry[e].newest
      end);

cover "timeout reached"
  timeout != 0 & exists e: entry_t do bank.entry[e].state = OPEN & bank.entry[e].idle >= timeout end;

-- a threshold above the block count is never reached, so the in_stop
-- configuration evicts only on in_stop and on the probe's drain flag
ruleset config: config_t do
  startstate "configuration"
  begin
    threshold := BLOCKS + 1;
    timeout := 0;
    drain := false;
    writes_left := WRITES;
    probes_left := 0;
    switch config
    case THRESHOLD_EVICTION:
      threshold := 2;
    case IN_STOP_EVICTION:
      writes_left := WRITES - 1;
      probes_left := PROBES;
    case TIMEOUT_EVICTION:
      timeout := TIMEOUT_MAX;
    case DRAIN_EVICTION:
      drain := true;
    end;

    for e: entry_t do
      clear_entry(e);
      codec[e] := C_NONE;
      bank.probe_wait[e] := false;
      for l: line_t do
        undefine bank.sram[e][l];
      end;
    end;
    clear_slot(bank.input);
    clear_line_port(bank.fill);
    clear_entry_port(bank.retire);
    bank.grant := false;
    undefine bank.age;
    bank.open_count := 0;
    undefine bank.victims;
    bank.victim_count := 0;
    clear_write(bank.match);
    clear_write(bank.write);
    bank.stream_busy := false;
    undefine bank.stream_entry;
    undefine bank.stream_line;
    bank.probe_busy := false;
    undefine bank.probe_block;
    bank.in_stop := false;
    bank.ev_req := false;
    bank.fwd_valid := false;
    undefine bank.fwd_hit;

    clear_slot(steer);
    clear_line_port(fill_line_out);
    clear_entry_port(retire_out);
    grant_out := false;
    grant_gap := 0;

    probe_outstanding := false;
    undefine probe_target;
    undefine probe_newer;

    fill_busy := false;
    undefine fill_entry;
    undefine fill_next;
    settle_tick := false;

    for b: block_t do
      for l: line_t do
        last_data[b][l] := 0;
        memory[b][l] := 0;
      end;
    end;
  end;
end;
