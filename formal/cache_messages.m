-- instance cache against the L1 and software, one message per rule

const
  SLOT_COUNT: 3;
  LINE_COUNT: 2;
  TAG_COUNT: 2;
  VERSION_COUNT: 2;
  BEAT_COUNT: 3;

type
  slot_id: 0..SLOT_COUNT-1;
  slot_count: 0..SLOT_COUNT;
  line_id: 0..LINE_COUNT-1;
  tag_id: scalarset(TAG_COUNT);
  version_id: scalarset(VERSION_COUNT);
  beat_id: 0..BEAT_COUNT-1;
  beat_mask: array [beat_id] of boolean;

  slot_state: enum { free, wait_fill, wait_lock, ready, done };
  line_state: enum { invalid, pending, valid, stale };

  slot_entry: record
    state: slot_state;
    line: line_id;
    tag: tag_id;
    version: version_id;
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

  l1_request: record
    busy: boolean;
    tag: tag_id;
    version: version_id;
    generation: boolean;
    sent: beat_mask;
  end;

var
  slots: array [slot_id] of slot_entry;
  head: slot_id;
  in_flight: slot_count;
  lines: array [line_id] of line_entry;
  records: array [line_id] of array [beat_id] of stored_beat;
  l1: array [line_id] of l1_request;
  base: version_id;
  base_valid: boolean;
  barrier: boolean;
  new_base: version_id;
  cache_disable: boolean;

function complete(mask: beat_mask): boolean;
begin
  return forall b: beat_id do mask[b] end;
end;

function incomplete_fill(l: line_id): boolean;
begin
  return lines[l].state = pending | (lines[l].state = stale & !complete(lines[l].mask));
end;

function locked(l: line_id): boolean;
begin
  return lines[l].readers > 0 | incomplete_fill(l);
end;

function attached(s: slot_id; l: line_id): boolean;
begin
  return (slots[s].state = wait_fill | slots[s].state = ready) & slots[s].line = l;
end;

function reader_count(l: line_id): slot_count;
var count: slot_count;
begin
  count := 0;
  for s: slot_id do
    if attached(s, l) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_slot(s: slot_id);
begin
  slots[s].state := free;
  undefine slots[s].line;
  undefine slots[s].tag;
  undefine slots[s].version;
  undefine slots[s].request_generation;
end;

-- the record SRAM keeps its data in the design, but nothing may read an
-- invalid line, so its contents are dropped from the state here
procedure clear_line(l: line_id);
begin
  lines[l].state := invalid;
  undefine lines[l].tag;
  undefine lines[l].mask;
  lines[l].readers := 0;
  lines[l].need_request := false;
  undefine lines[l].generation;
  undefine records[l];
end;

procedure clear_l1(l: line_id);
begin
  l1[l].busy := false;
  undefine l1[l].tag;
  undefine l1[l].version;
  undefine l1[l].generation;
  undefine l1[l].sent;
end;

-- a request generation tells the fill that a ray took apart from a request
-- that was already there at its lookup. it is held only while the fill is
-- incomplete, and the beats of a complete line count as older than any later
-- lookup, so that the check adds no states
function next_generation(l: line_id): boolean;
begin
  if !isundefined(lines[l].generation) then
    return !lines[l].generation;
  elsif l1[l].busy then
    return !l1[l].generation;
  end;
  return true;
end;

procedure drop_generation(l: line_id);
begin
  undefine lines[l].generation;
  for b: beat_id do
    undefine records[l][b].generation;
  end;
end;

procedure release_stale(l: line_id);
begin
  if lines[l].state = stale & !locked(l) then
    clear_line(l);
  end;
end;

procedure take_line(s: slot_id);
var l: line_id;
begin
  l := slots[s].line;
  lines[l].generation := next_generation(l);
  slots[s].request_generation := lines[l].generation;
  lines[l].state := pending;
  lines[l].tag := slots[s].tag;
  for b: beat_id do
    lines[l].mask[b] := false;
  end;
  lines[l].readers := 1;
  lines[l].need_request := true;
  undefine records[l];
  slots[s].state := wait_fill;
end;

-- with the cache disabled, a valid or pending line of the same instance
-- is treated as a line of another instance
function hit_allowed(): boolean;
begin
#ifdef DISABLED_HIT
  return true;
#else
  return !cache_disable;
#endif
end;

function attach_allowed(): boolean;
begin
#ifdef DISABLED_ATTACH
  return true;
#else
  return !cache_disable;
#endif
end;

-- each attached ray keeps the generation of the request it may read. with
-- the cache enabled that is the fill of the line it found or took, with the
-- cache disabled only a request made at or after its lookup
function reads_own_request(s: slot_id): boolean;
var l: line_id;
begin
  l := slots[s].line;
  return forall b: beat_id do
    lines[l].mask[b]
    -> (isundefined(records[l][b].generation)
        ? isundefined(slots[s].request_generation)
        : (!isundefined(slots[s].request_generation)
           & records[l][b].generation = slots[s].request_generation))
  end;
end;

procedure make_ready(s: slot_id);
begin
  assert reads_own_request(s) "ray reads a request older than its lookup allows";
  slots[s].state := ready;
  undefine slots[s].request_generation;
end;

procedure lookup(s: slot_id);
var l: line_id;
var t: tag_id;
var fresh: boolean;
begin
  l := slots[s].line;
  t := slots[s].tag;
  fresh := next_generation(l);
  if lines[l].state = valid & lines[l].tag = t & hit_allowed() then
    lines[l].readers := lines[l].readers + 1;
    if cache_disable then
      slots[s].request_generation := fresh;
    elsif !isundefined(lines[l].generation) then
      slots[s].request_generation := lines[l].generation;
    end;
    make_ready(s);
  elsif lines[l].state = pending & lines[l].tag = t & attach_allowed() then
    lines[l].readers := lines[l].readers + 1;
    slots[s].state := wait_fill;
    if cache_disable then
      slots[s].request_generation := fresh;
    else
      slots[s].request_generation := lines[l].generation;
    end;
  elsif lines[l].state = invalid then
    take_line(s);
  elsif lines[l].state = valid & lines[l].readers = 0 then
    cover "lookup with the cache disabled replaces its own instance's line" cache_disable & lines[l].tag = t;
    take_line(s);
#ifdef REPLACE_LOCKED
  elsif lines[l].state = valid then
    take_line(s);
#endif
#ifdef DISABLED_REPLACE_LOCKED
  elsif lines[l].state = valid & lines[l].tag = t then
    take_line(s);
#endif
  else
    slots[s].state := wait_lock;
  end;
end;

-- the base write waits until every accepted ray has read its record
function barrier_clear(): boolean;
begin
#ifdef BARRIER_ON_LINES
  return forall l: line_id do !locked(l) end;
#else
  return forall s: slot_id do slots[s].state = free | slots[s].state = done end;
#endif
end;

startstate "empty"
begin
  for s: slot_id do
    clear_slot(s);
  end;
  head := 0;
  in_flight := 0;
  for l: line_id do
    clear_line(l);
    clear_l1(l);
  end;
  undefine base;
  base_valid := false;
  barrier := false;
  undefine new_base;
  cache_disable := false;
end;

-- ray arrival
ruleset t: tag_id; l: line_id do
  rule "ray arrives"
    base_valid & !barrier & in_flight < SLOT_COUNT
  ==>
  var s: slot_id;
  begin
    s := (head + in_flight) % SLOT_COUNT;
    in_flight := in_flight + 1;
    slots[s].line := l;
    slots[s].tag := t;
    slots[s].version := base;
    lookup(s);
  end;
end;

-- retry of the eligible slot nearest the head
rule "retry"
  exists k: slot_id do
    k < in_flight & slots[(head + k) % SLOT_COUNT].state = wait_lock
    & !locked(slots[(head + k) % SLOT_COUNT].line)
  end
==>
var s: slot_id;
var found: boolean;
begin
  found := false;
  for k: slot_id do
    s := (head + k) % SLOT_COUNT;
    if !found & k < in_flight & slots[s].state = wait_lock & !locked(slots[s].line) then
      found := true;
      lookup(s);
    end;
  end;
end;

-- line request, lowest index first
rule "line request"
  exists l: line_id do lines[l].need_request end
==>
var found: boolean;
begin
  found := false;
  for l: line_id do
    if !found & lines[l].need_request then
      found := true;
      assert !l1[l].busy "second request for a line whose fill is still on the way";
      l1[l].busy := true;
      l1[l].tag := lines[l].tag;
      l1[l].version := base;
      l1[l].generation := lines[l].generation;
      for b: beat_id do
        l1[l].sent[b] := false;
      end;
      lines[l].need_request := false;
    end;
  end;
end;

-- response beat, any order, interleaved between lines
ruleset l: line_id; b: beat_id do
  rule "response beat"
    l1[l].busy & !l1[l].sent[b]
  ==>
  var tag: tag_id;
  var version: version_id;
  var generation: boolean;
  begin
    tag := l1[l].tag;
    version := l1[l].version;
    generation := l1[l].generation;
    l1[l].sent[b] := true;
    if complete(l1[l].sent) then
      clear_l1(l);
    end;

    if incomplete_fill(l) & !lines[l].mask[b] then
      assert lines[l].tag = tag "beat of another instance written into a line";
      records[l][b].tag := tag;
      records[l][b].version := version;
      records[l][b].generation := generation;
      lines[l].mask[b] := true;
      if complete(lines[l].mask) then
        for s: slot_id do
          if slots[s].state = wait_fill & slots[s].line = l then
            make_ready(s);
          end;
        end;
        if lines[l].state = pending then
          lines[l].state := valid;
        end;
        drop_generation(l);
      end;
    end;
  end;
end;

-- issue of the ready slot nearest the head
rule "issue"
  exists s: slot_id do slots[s].state = ready end
==>
var s: slot_id;
var l: line_id;
var found: boolean;
begin
  found := false;
  for k: slot_id do
    s := (head + k) % SLOT_COUNT;
    if !found & k < in_flight & slots[s].state = ready then
      found := true;
      l := slots[s].line;
      assert lines[l].state != invalid & lines[l].tag = slots[s].tag "ray reads a line that another instance owns";
      for b: beat_id do
        assert !isundefined(records[l][b].tag) "ray reads a beat that no fill wrote";
        assert records[l][b].tag = slots[s].tag "ray reads a beat of another instance";
      end;
      lines[l].readers := lines[l].readers - 1;
      slots[s].state := done;
      release_stale(l);
    end;
  end;
end;

rule "retire"
  in_flight > 0 & slots[head].state = done
==>
begin
  clear_slot(head);
  head := (head + 1) % SLOT_COUNT;
  in_flight := in_flight - 1;
end;

-- software, one APB access at a time
rule "invalidate"
  !barrier
==>
begin
  for l: line_id do
    if lines[l].state = pending then
#ifdef INVALIDATE_PENDING
      clear_line(l);
#else
      lines[l].state := stale;
#endif
    elsif lines[l].state = valid & lines[l].readers > 0 then
      lines[l].state := stale;
    elsif lines[l].state = valid then
      clear_line(l);
    end;
  end;
end;

ruleset v: version_id do
  rule "base write"
    !barrier
  ==>
  begin
#ifdef BASE_AT_ONCE
    base := v;
    base_valid := true;
#else
    barrier := true;
    new_base := v;
#endif
  end;
end;

-- CONTROL.CACHE_DISABLE, a free input that may change between any two steps
rule "cache disable written"
  true
==>
begin
  cache_disable := !cache_disable;
end;

-- no line is locked once the barrier clears, so every line can be dropped
rule "base write completes"
  barrier & barrier_clear()
==>
begin
  for l: line_id do
    clear_line(l);
  end;
  base := new_base;
  undefine new_base;
  base_valid := true;
  barrier := false;
end;

-- the L1 drops its queue on a core reset
#ifdef CORE_RESET
rule "core reset"
  true
==>
begin
  for s: slot_id do
    clear_slot(s);
  end;
  head := 0;
  in_flight := 0;
  for l: line_id do
    clear_line(l);
#ifndef L1_KEEPS_QUEUE
    clear_l1(l);
#endif
  end;
  undefine base;
  base_valid := false;
  barrier := false;
  undefine new_base;
  cache_disable := false;
end;
#endif

invariant "attached slots own their line"
  forall s: slot_id do
    (slots[s].state = wait_fill | slots[s].state = ready)
    -> (lines[slots[s].line].state != invalid & lines[slots[s].line].tag = slots[s].tag)
  end;

invariant "reader count matches attached slots"
  forall l: line_id do
    lines[l].readers = reader_count(l)
  end;

invariant "waiting slots wait for an incomplete line"
  forall s: slot_id do
    (slots[s].state = wait_fill -> incomplete_fill(slots[s].line))
    & (slots[s].state = ready -> complete(lines[slots[s].line].mask))
  end;

invariant "ready rays find the table they were accepted under"
  forall s: slot_id do
    slots[s].state = ready
    -> forall b: beat_id do records[slots[s].line][b].version = slots[s].version end
  end;

invariant "lines in use hold the current table"
  forall l: line_id do
    lines[l].state != invalid
    -> forall b: beat_id do lines[l].mask[b] -> records[l][b].version = base end
  end;

invariant "every incomplete line has its fill on the way"
  forall l: line_id do
    incomplete_fill(l) -> (lines[l].need_request | l1[l].busy)
  end;

invariant "every ray reads only the request its lookup allows"
  forall s: slot_id do
    slots[s].state = wait_fill -> reads_own_request(s)
  end;

#ifndef CORE_RESET
invariant "every fill on the way belongs to its line"
  forall l: line_id do
    l1[l].busy -> (incomplete_fill(l) & !lines[l].need_request & lines[l].tag = l1[l].tag)
  end;

liveness "every ray retires and every base write completes"
  in_flight = 0 & !barrier;
#endif

-- reachability of the cases that matter, so that no check passes vacuously
cover "stale line serves an attached ray"
  exists s: slot_id do
    (slots[s].state = wait_fill | slots[s].state = ready) & lines[slots[s].line].state = stale
  end;

cover "ray waits behind a stale line"
  exists s: slot_id do slots[s].state = wait_lock & lines[slots[s].line].state = stale end;

cover "ray waits for a locked line of another instance"
  exists s: slot_id do
    slots[s].state = wait_lock & lines[slots[s].line].state = valid & lines[slots[s].line].readers > 0
  end;

cover "two lines fill at once"
  forall l: line_id do l1[l].busy & (exists b: beat_id do l1[l].sent[b] end) end;

cover "every slot in flight"
  in_flight = SLOT_COUNT;

cover "base write waits for a ray parked behind a fill"
  barrier & exists s: slot_id do slots[s].state = wait_lock & incomplete_fill(slots[s].line) end;

cover "base write waits for a fill"
  barrier & exists s: slot_id do slots[s].state = wait_fill end;

cover "ray waits for its own instance's pending line with the cache disabled"
  cache_disable & exists s: slot_id do
    slots[s].state = wait_lock & lines[slots[s].line].state = pending & lines[slots[s].line].tag = slots[s].tag
  end;

cover "ray waits for its own instance's valid line with the cache disabled"
  cache_disable & exists s: slot_id do
    slots[s].state = wait_lock & lines[slots[s].line].state = valid & lines[slots[s].line].tag = slots[s].tag
  end;

cover "cache enabled again while a ray waits for its own instance's line"
  !cache_disable & exists s: slot_id do
    slots[s].state = wait_lock
    & (lines[slots[s].line].state = pending | lines[slots[s].line].state = valid)
    & lines[slots[s].line].tag = slots[s].tag
  end;

cover "stale line takes a fill with the cache disabled"
  cache_disable & exists s: slot_id do
    slots[s].state = wait_fill & lines[slots[s].line].state = stale
  end;
