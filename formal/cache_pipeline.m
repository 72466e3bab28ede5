-- instance cache, issue and retirement, one rule per clock cycle

const
  SLOT_COUNT: 3;
#ifdef CACHE_DISABLE
  LINE_COUNT: 1;
#else
  LINE_COUNT: 2;
#endif
  TAG_COUNT: 2;
  BEAT_COUNT: 3;
  ISSUE_SPACING: 3;
  BOX_LATENCY: 4;

type
  slot_id: 0..SLOT_COUNT-1;
  slot_count: 0..SLOT_COUNT;
  line_id: 0..LINE_COUNT-1;
  tag_id: 0..TAG_COUNT-1;
  version_id: scalarset(2);
  beat_id: 0..BEAT_COUNT-1;
  beat_mask: array [beat_id] of boolean;
  stage_id: 0..BOX_LATENCY-1;
  spacing_count: 0..ISSUE_SPACING-1;

  ray_choice: 0..TAG_COUNT*LINE_COUNT;
  beat_count: 0..BEAT_COUNT;
  beat_choice: 0..LINE_COUNT;

  slot_state: enum { free, wait_fill, wait_lock, ready, issued, done };
  line_state: enum { invalid, pending, valid, stale };

  slot_entry: record
    state: slot_state;
    line: line_id;
    tag: tag_id;
    version: version_id;
    stashed: boolean;
    request_generation: boolean;
  end;

  line_entry: record
    state: line_state;
    tag: tag_id;
    mask: beat_mask;
    readers: slot_count;
    need_request: boolean;
    generation: boolean;
  end;

  stored_beat: record
    tag: tag_id;
    version: version_id;
    generation: boolean;
  end;

  -- the L1 returns the beats of a line in order here, which the message
  -- model does not assume
  l1_request: record
    busy: boolean;
    tag: tag_id;
    version: version_id;
    generation: boolean;
    sent: beat_count;
  end;

  ray_register: record
    valid: boolean;
    tag: tag_id;
    line: line_id;
    version: version_id;
  end;

  beat_register: record
    valid: boolean;
    line: line_id;
    beat: beat_id;
    tag: tag_id;
    version: version_id;
    generation: boolean;
  end;

  slot_register: record
    valid: boolean;
    slot: slot_id;
  end;

  unit_state: record
    slots: array [slot_id] of slot_entry;
    head: slot_id;
    in_flight: slot_count;
    lines: array [line_id] of line_entry;
    records: array [line_id] of array [beat_id] of stored_beat;
    l1: array [line_id] of l1_request;
    base: version_id;
    barrier: boolean;
    new_base: version_id;
    intake: ray_register;
    stash_write: slot_register;
    fill: beat_register;
    issue_wait: spacing_count;
    datapath: array [stage_id] of slot_register;
    reorder_read: slot_register;
    output: slot_register;
    load_next: slot_id;
    cache_disable: boolean;
  end;

var
  now: unit_state;
  draining: boolean;

function complete(mask: beat_mask): boolean;
begin
  return forall b: beat_id do mask[b] end;
end;

function incomplete_fill(var u: unit_state; l: line_id): boolean;
begin
  return u.lines[l].state = pending | (u.lines[l].state = stale & !complete(u.lines[l].mask));
end;

function locked(var u: unit_state; l: line_id): boolean;
begin
  return u.lines[l].readers > 0 | incomplete_fill(u, l);
end;

function attached(var u: unit_state; s: slot_id; l: line_id): boolean;
begin
  return (u.slots[s].state = wait_fill | u.slots[s].state = ready) & u.slots[s].line = l;
end;

function reader_count(var u: unit_state; l: line_id): slot_count;
var count: slot_count;
begin
  count := 0;
  for s: slot_id do
    if attached(u, s, l) then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_use(var u: unit_state; s: slot_id): boolean;
begin
  return (s + SLOT_COUNT - u.head) % SLOT_COUNT < u.in_flight;
end;

function oldest(var u: unit_state; state: slot_state): slot_id;
var s: slot_id;
begin
  for k: slot_id do
    s := (u.head + k) % SLOT_COUNT;
    if k < u.in_flight & u.slots[s].state = state then
      return s;
    end;
  end;
  error "no slot in this state";
end;

function eligible(var u: unit_state; s: slot_id): boolean;
begin
  return in_use(u, s) & u.slots[s].state = wait_lock & !locked(u, u.slots[s].line);
end;

function oldest_eligible(var u: unit_state): slot_id;
var s: slot_id;
begin
  for k: slot_id do
    s := (u.head + k) % SLOT_COUNT;
    if eligible(u, s) then
      return s;
    end;
  end;
  error "no eligible slot";
end;

function issue_now(var u: unit_state): boolean;
begin
  return u.issue_wait = 0 & exists s: slot_id do in_use(u, s) & u.slots[s].state = ready end;
end;

function retry_now(var u: unit_state): boolean;
begin
  return exists s: slot_id do eligible(u, s) end;
end;

-- the input register drains only when the lookup port is free, a slot is
-- free and no stash write is still waiting for the port
function intake_moves(var u: unit_state): boolean;
begin
#ifdef INTAKE_HELD
  if u.barrier then
    return false;
  end;
#endif
  return !retry_now(u) & u.in_flight < SLOT_COUNT & !u.stash_write.valid;
end;

-- a base write completes once intake is empty and every accepted ray has
-- read its record
function barrier_clear(var u: unit_state): boolean;
begin
#ifndef BARRIER_IGNORES_INTAKE
  if u.intake.valid then
    return false;
  end;
#endif
  return forall s: slot_id do
    u.slots[s].state = free | u.slots[s].state = issued | u.slots[s].state = done
  end;
end;

procedure clear_slot(var u: unit_state; s: slot_id);
begin
  u.slots[s].state := free;
  undefine u.slots[s].line;
  undefine u.slots[s].tag;
  undefine u.slots[s].version;
  undefine u.slots[s].stashed;
  undefine u.slots[s].request_generation;
end;

-- the record SRAM keeps its data in the design, but nothing may read an
-- invalid line, so its contents are dropped from the state here
procedure clear_line(var u: unit_state; l: line_id);
begin
  u.lines[l].state := invalid;
  undefine u.lines[l].tag;
  undefine u.lines[l].mask;
  u.lines[l].readers := 0;
  u.lines[l].need_request := false;
  undefine u.lines[l].generation;
  undefine u.records[l];
end;

procedure clear_l1(var u: unit_state; l: line_id);
begin
  u.l1[l].busy := false;
  undefine u.l1[l].tag;
  undefine u.l1[l].version;
  undefine u.l1[l].generation;
  undefine u.l1[l].sent;
end;

-- a request generation tells the fill that a ray took apart from a request
-- that was already there at its lookup. it is held only while the fill is
-- incomplete, and the beats of a complete line count as older than any later
-- lookup, so that the check adds no states
function next_generation(var u: unit_state; l: line_id): boolean;
begin
  if !isundefined(u.lines[l].generation) then
    return !u.lines[l].generation;
  elsif u.l1[l].busy then
    return !u.l1[l].generation;
  end;
  return true;
end;

procedure drop_generation(var u: unit_state; l: line_id);
begin
  undefine u.lines[l].generation;
  for b: beat_id do
    undefine u.records[l][b].generation;
  end;
end;

-- each attached ray keeps the generation of the request it may read. with
-- the cache enabled that is the fill of the line it found or took, with the
-- cache disabled only a request made at or after its lookup
function reads_own_request(var u: unit_state; s: slot_id): boolean;
var l: line_id;
begin
  l := u.slots[s].line;
  return forall b: beat_id do
    u.lines[l].mask[b]
    -> (isundefined(u.records[l][b].generation)
        ? isundefined(u.slots[s].request_generation)
        : (!isundefined(u.slots[s].request_generation)
           & u.records[l][b].generation = u.slots[s].request_generation))
  end;
end;

-- with the cache disabled, a valid or pending line of the same instance
-- is treated as a line of another instance
function hit_allowed(): boolean;
begin
#ifdef DISABLED_HIT
  return true;
#else
  return !now.cache_disable;
#endif
end;

function attach_allowed(): boolean;
begin
#ifdef DISABLED_ATTACH
  return true;
#else
  return !now.cache_disable;
#endif
end;

procedure clear_register(var r: slot_register);
begin
  r.valid := false;
  undefine r.slot;
end;

-- lookup against the line table as it stood at the start of the cycle,
-- with the changes written into the next state
procedure lookup(var next: unit_state; s: slot_id; l: line_id; t: tag_id);
var line: line_entry;
var fresh: boolean;
begin
  line := now.lines[l];
  fresh := next_generation(now, l);
  if line.state = valid & line.tag = t & hit_allowed() then
    next.lines[l].readers := next.lines[l].readers + 1;
    next.slots[s].state := ready;
    if now.cache_disable then
      next.slots[s].request_generation := fresh;
    elsif !isundefined(line.generation) then
      next.slots[s].request_generation := line.generation;
    end;
    assert reads_own_request(next, s) "ray reads a request older than its lookup allows";
    undefine next.slots[s].request_generation;
  elsif line.state = pending & line.tag = t & attach_allowed() then
    next.lines[l].readers := next.lines[l].readers + 1;
    next.slots[s].state := wait_fill;
    if now.cache_disable then
      next.slots[s].request_generation := fresh;
    else
      next.slots[s].request_generation := line.generation;
    end;
#ifdef REPLACE_LOCKED
  elsif line.state = invalid | line.state = valid then
#else
  elsif line.state = invalid | (line.state = valid & line.readers = 0) then
#endif
#ifdef CACHE_DISABLE
    cover "lookup with the cache disabled replaces its own instance's line"
      now.cache_disable & line.state = valid & line.tag = t;
#endif
    next.lines[l].state := pending;
    next.lines[l].tag := t;
    for b: beat_id do
      next.lines[l].mask[b] := false;
    end;
    next.lines[l].readers := next.lines[l].readers + 1;
    next.lines[l].need_request := true;
    next.lines[l].generation := fresh;
    undefine next.records[l];
    next.slots[s].state := wait_fill;
    next.slots[s].request_generation := fresh;
  else
    next.slots[s].state := wait_lock;
  end;
end;

ruleset v: version_id do
startstate "empty"
begin
  for s: slot_id do
    clear_slot(now, s);
  end;
  now.head := 0;
  now.in_flight := 0;
  for l: line_id do
    clear_line(now, l);
    clear_l1(now, l);
  end;
  now.base := v;
  now.barrier := false;
  undefine now.new_base;
  now.intake.valid := false;
  undefine now.intake.tag;
  undefine now.intake.line;
  undefine now.intake.version;
  clear_register(now.stash_write);
  now.fill.valid := false;
  undefine now.fill.line;
  undefine now.fill.beat;
  undefine now.fill.tag;
  undefine now.fill.version;
  undefine now.fill.generation;
  now.issue_wait := 0;
  for k: stage_id do
    clear_register(now.datapath[k]);
  end;
  clear_register(now.reorder_read);
  clear_register(now.output);
  now.load_next := 0;
  now.cache_disable := false;
  draining := false;
end;
end;

procedure clock(ray: ray_choice; beat: beat_choice; invalidate: boolean; res_ready: boolean);
var next: unit_state;
var leaving: boolean;
var finished: slot_register;
var load_slot: slot_id;
var bypass: boolean;
var start_read: boolean;
var issue: boolean;
var issue_slot: slot_id;
var retry: boolean;
var retry_slot: slot_id;
var s: slot_id;
var l: line_id;
var b: beat_id;
var found: boolean;
var completed: array [line_id] of boolean;
begin
  next := now;
  for m: line_id do
    completed[m] := false;
  end;

  -- retirement
  leaving := now.output.valid & res_ready;
  if leaving then
    s := now.output.slot;
    assert s = now.head "result leaves out of arrival order";
    assert now.slots[s].state = done "result leaves before its slot is done";
    clear_slot(next, s);
    next.head := (now.head + 1) % SLOT_COUNT;
    next.in_flight := next.in_flight - 1;
    clear_register(next.output);
  end;

  finished := now.datapath[BOX_LATENCY - 1];
  if finished.valid then
    assert now.slots[finished.slot].state = issued "box test finishes a slot that is not issued";
    next.slots[finished.slot].state := done;
  end;

#ifdef RETIRE_AT_HEAD
  load_slot := now.head;
  bypass := finished.valid & finished.slot = load_slot & (!now.output.valid | leaving);
  start_read := now.in_flight > 0 & now.slots[load_slot].state = done
                & !finished.valid & (!now.output.valid | leaving);
#else
  load_slot := now.load_next;
  bypass := finished.valid & finished.slot = load_slot & (!now.output.valid | leaving)
            & !now.reorder_read.valid;
  start_read := in_use(now, load_slot) & now.slots[load_slot].state = done
                & !finished.valid & (!now.output.valid | leaving) & !now.reorder_read.valid;
#endif
  assert !(bypass & now.reorder_read.valid) "box test and reorder read load the output register together";

  clear_register(next.reorder_read);
  if now.reorder_read.valid then
    s := now.reorder_read.slot;
    assert !now.output.valid | leaving "reorder read lands on a full output register";
    assert now.slots[s].state = done & !(leaving & s = now.output.slot) "output register loaded with a slot that has left";
    next.output.valid := true;
    next.output.slot := s;
  end;
  if bypass then
    next.output.valid := true;
    next.output.slot := finished.slot;
    next.load_next := (load_slot + 1) % SLOT_COUNT;
  end;
  if start_read then
    next.reorder_read.valid := true;
    next.reorder_read.slot := load_slot;
    next.load_next := (load_slot + 1) % SLOT_COUNT;
  end;

  -- issue
  issue := issue_now(now);
  if issue then
    issue_slot := oldest(now, ready);
  end;

  for k: stage_id do
    if k > 0 then
      next.datapath[k] := now.datapath[k - 1];
    end;
  end;
  clear_register(next.datapath[0]);

  if issue then
    s := issue_slot;
    l := now.slots[s].line;
    assert now.slots[s].stashed "issue reads a stash entry before its write";
    assert now.lines[l].state != invalid & now.lines[l].tag = now.slots[s].tag "ray reads a line that another instance owns";
    for c: beat_id do
      assert !isundefined(now.records[l][c].tag) "ray reads a beat that no fill wrote";
      assert now.records[l][c].tag = now.slots[s].tag "ray reads a beat of another instance";
    end;
    next.lines[l].readers := next.lines[l].readers - 1;
    next.slots[s].state := issued;
    undefine next.slots[s].version;
    next.datapath[0].valid := true;
    next.datapath[0].slot := s;
    next.issue_wait := ISSUE_SPACING - 1;
  elsif now.issue_wait > 0 then
    next.issue_wait := now.issue_wait - 1;
  end;

  -- fill write, which waits while the issue read holds the record SRAMs
  if now.fill.valid & !issue then
    l := now.fill.line;
    b := now.fill.beat;
    if incomplete_fill(now, l) & !now.lines[l].mask[b] then
      assert now.lines[l].tag = now.fill.tag "beat of another instance written into a line";
      next.records[l][b].tag := now.fill.tag;
      next.records[l][b].version := now.fill.version;
      next.records[l][b].generation := now.fill.generation;
      next.lines[l].mask[b] := true;
      if complete(next.lines[l].mask) then
        completed[l] := true;
        if now.lines[l].state = pending then
          next.lines[l].state := valid;
        end;
      end;
    end;
    next.fill.valid := false;
    undefine next.fill.line;
    undefine next.fill.beat;
    undefine next.fill.tag;
    undefine next.fill.version;
    undefine next.fill.generation;
  end;

  if beat != 0 then
    l := beat - 1;
    next.fill.valid := true;
    next.fill.line := l;
    next.fill.beat := now.l1[l].sent;
    next.fill.tag := now.l1[l].tag;
    next.fill.version := now.l1[l].version;
    next.fill.generation := now.l1[l].generation;
    next.l1[l].sent := now.l1[l].sent + 1;
    if next.l1[l].sent = BEAT_COUNT then
      clear_l1(next, l);
    end;
  end;

  -- delayed stash write
  if now.stash_write.valid then
    assert !issue "second stash write lost to the issue read";
    next.slots[now.stash_write.slot].stashed := true;
    clear_register(next.stash_write);
  end;

  -- lookup port, retry before intake
  retry := retry_now(now);
  if retry then
    retry_slot := oldest_eligible(now);
  end;

  if retry then
    lookup(next, retry_slot, now.slots[retry_slot].line, now.slots[retry_slot].tag);
  elsif now.intake.valid & intake_moves(now) then
    s := (now.head + now.in_flight) % SLOT_COUNT;
    next.in_flight := next.in_flight + 1;
    next.slots[s].line := now.intake.line;
    next.slots[s].tag := now.intake.tag;
    next.slots[s].version := now.intake.version;
    if issue then
      next.slots[s].stashed := false;
      next.stash_write.valid := true;
      next.stash_write.slot := s;
    else
      next.slots[s].stashed := true;
    end;
    lookup(next, s, now.intake.line, now.intake.tag);
    next.intake.valid := false;
    undefine next.intake.tag;
    undefine next.intake.line;
    undefine next.intake.version;
  end;

  -- line request, lowest index first, always taken by the L1
  found := false;
  for m: line_id do
    if !found & now.lines[m].need_request then
      found := true;
      assert !now.l1[m].busy "second request for a line whose fill is still on the way";
      next.l1[m].busy := true;
      next.l1[m].tag := now.lines[m].tag;
      next.l1[m].version := now.base;
      next.l1[m].generation := now.lines[m].generation;
      next.l1[m].sent := 0;
      next.lines[m].need_request := false;
    end;
  end;

  -- wake the slots of a complete line
  for m: slot_id do
#ifdef WAKE_ON_LAST_BEAT
    if now.slots[m].state = wait_fill & completed[now.slots[m].line] then
#else
    if next.slots[m].state = wait_fill & complete(next.lines[next.slots[m].line].mask) then
#endif
      assert reads_own_request(next, m) "ray reads a request older than its lookup allows";
      next.slots[m].state := ready;
      undefine next.slots[m].request_generation;
    end;
  end;
  -- a complete line drops its generation once no ray waits for its fill
  for m: line_id do
    if completed[m] & !exists k: slot_id do next.slots[k].state = wait_fill & next.slots[k].line = m end then
      drop_generation(next, m);
    end;
  end;

  -- software
  if invalidate then
    for m: line_id do
#ifdef INVALIDATE_FROM_REGISTERS
      if now.lines[m].state = pending then
        next.lines[m].state := stale;
      elsif now.lines[m].state = valid & now.lines[m].readers > 0 then
        next.lines[m].state := stale;
      elsif now.lines[m].state = valid | now.lines[m].state = invalid then
        next.lines[m].state := invalid;
      end;
#else
      if next.lines[m].state = pending then
#ifdef INVALIDATE_PENDING
        clear_line(next, m);
#else
        next.lines[m].state := stale;
#endif
      elsif next.lines[m].state = valid & next.lines[m].readers > 0 then
        next.lines[m].state := stale;
      elsif next.lines[m].state = valid then
        clear_line(next, m);
      end;
#endif
    end;
  end;

  for m: line_id do
    if next.lines[m].state = stale & !locked(next, m) then
      clear_line(next, m);
    end;
  end;

  -- base write completes
  if now.barrier & barrier_clear(now) then
    for m: line_id do
      clear_line(next, m);
    end;
    next.base := now.new_base;
    undefine next.new_base;
    next.barrier := false;
  end;

  -- ray port
  if ray != 0 then
    next.intake.valid := true;
    next.intake.tag := (ray - 1) / LINE_COUNT;
    next.intake.line := (ray - 1) % LINE_COUNT;
    next.intake.version := now.base;
  end;

  now := next;
end;

-- ray_ready stays low from the cycle in which a base write is taken up
-- until the cycle after it completes
function ray_taken(): boolean;
begin
  return !now.barrier & (!now.intake.valid | intake_moves(now));
end;

function beat_taken(l: line_id): boolean;
begin
  return (!now.fill.valid | !issue_now(now)) & now.l1[l].busy;
end;

function empty(): boolean;
begin
  return now.in_flight = 0 & !now.intake.valid & !now.barrier;
end;

ruleset ray: ray_choice; beat: beat_choice; invalidate: boolean; res_ready: boolean do
  rule "clock"
    !draining & (ray = 0 | ray_taken()) & (beat = 0 | beat_taken(beat - 1))
    & !(invalidate & now.barrier)
  ==>
  begin
    clock(ray, beat, invalidate, res_ready);
  end;
end;

-- software, one APB access at a time; the write is taken up between two
-- cycles and acts from the next one
ruleset v: version_id do
  rule "base write"
    !draining & !now.barrier & v != now.base
  ==>
  begin
#ifdef BASE_AT_ONCE
    now.base := v;
#else
    now.barrier := true;
    now.new_base := v;
#endif
  end;
end;

#ifdef CACHE_DISABLE
-- CONTROL.CACHE_DISABLE, written between two cycles and seen by the lookups
-- of the next one
rule "cache disable written"
  !draining
==>
begin
  now.cache_disable := !now.cache_disable;
end;
#endif

-- progress: from any state, a quiet environment (no rays, no register
-- writes, results taken, the lowest line with beats due sends one whenever
-- it can) empties the unit and completes a waiting base write; a drain cycle
-- that changes nothing is a deadlock
rule "start draining"
  !draining & !empty()
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & !empty()
==>
var beat: beat_choice;
begin
  beat := 0;
  for l: line_id do
    if beat = 0 & beat_taken(l) then
      beat := l + 1;
    end;
  end;
  clock(0, beat, false, true);
end;

rule "drained"
  draining & empty()
==>
begin
  draining := false;
end;

invariant "attached slots own their line"
  forall s: slot_id do
    (now.slots[s].state = wait_fill | now.slots[s].state = ready)
    -> (now.lines[now.slots[s].line].state != invalid & now.lines[now.slots[s].line].tag = now.slots[s].tag)
  end;

invariant "reader count matches attached slots"
  forall l: line_id do
    now.lines[l].readers = reader_count(now, l)
  end;

invariant "ready rays find the table they were accepted under"
  forall s: slot_id do
    now.slots[s].state = ready
    -> forall b: beat_id do now.records[now.slots[s].line][b].version = now.slots[s].version end
  end;

invariant "lines in use hold the current table"
  forall l: line_id do
    now.lines[l].state != invalid
    -> forall b: beat_id do now.lines[l].mask[b] -> now.records[l][b].version = now.base end
  end;

invariant "every incomplete line has its fill on the way"
  forall l: line_id do
    incomplete_fill(now, l)
    -> (now.lines[l].need_request | now.l1[l].busy | (now.fill.valid & now.fill.line = l))
  end;

invariant "every ray reads only the request its lookup allows"
  forall s: slot_id do
    now.slots[s].state = wait_fill -> reads_own_request(now, s)
  end;

invariant "free slots lie outside the ring"
  forall s: slot_id do
    (now.slots[s].state = free) = !in_use(now, s)
  end;

-- reachability of the cases that matter, so that no check passes vacuously
-- with one line, no fill can meet an issue read: a line with a ray ready to
-- issue is complete and stays locked until that ray has issued
#ifndef CACHE_DISABLE
cover "fill write waits for the issue read"
  now.fill.valid & issue_now(now);
#endif

cover "stash write waits for the issue read"
  now.stash_write.valid;

cover "retry and intake meet at the lookup port"
  now.intake.valid & retry_now(now);

cover "stale line serves an attached ray"
  exists s: slot_id do
    (now.slots[s].state = wait_fill | now.slots[s].state = ready) & now.lines[now.slots[s].line].state = stale
  end;

cover "ray waits behind a stale line"
  exists s: slot_id do now.slots[s].state = wait_lock & now.lines[now.slots[s].line].state = stale end;

cover "reorder read in flight while a result waits behind it"
  now.reorder_read.valid & exists s: slot_id do in_use(now, s) & now.slots[s].state = done & s != now.reorder_read.slot end;

cover "two rays in the datapath"
  now.datapath[0].valid & now.datapath[BOX_LATENCY - 1].valid;

cover "base write waits for a ray in the input register"
  now.barrier & now.intake.valid;

cover "base write waits for a ray parked behind a fill"
  now.barrier & exists s: slot_id do
    now.slots[s].state = wait_lock & incomplete_fill(now, now.slots[s].line)
  end;

#ifdef CACHE_DISABLE
cover "ray waits for its own instance's pending line with the cache disabled"
  now.cache_disable & exists s: slot_id do
    now.slots[s].state = wait_lock & now.lines[now.slots[s].line].state = pending
    & now.lines[now.slots[s].line].tag = now.slots[s].tag
  end;

cover "ray waits for its own instance's valid line with the cache disabled"
  now.cache_disable & exists s: slot_id do
    now.slots[s].state = wait_lock & now.lines[now.slots[s].line].state = valid
    & now.lines[now.slots[s].line].tag = now.slots[s].tag
  end;

cover "cache enabled again while a ray waits for its own instance's line"
  !now.cache_disable & exists s: slot_id do
    now.slots[s].state = wait_lock
    & (now.lines[now.slots[s].line].state = pending | now.lines[now.slots[s].line].state = valid)
    & now.lines[now.slots[s].line].tag = now.slots[s].tag
  end;

cover "stale line takes a fill with the cache disabled"
  now.cache_disable & exists s: slot_id do
    now.slots[s].state = wait_fill & now.lines[now.slots[s].line].state = stale
  end;
#endif
