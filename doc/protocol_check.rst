Protocol check
==============

The miss, fill, invalidate, replay and retirement rules of the instance cache
were model-checked in Murphi before the cache's RTL was written. Two models
are kept in ``formal/`` and run with ``make model``, outside CI. This section
states the rules that the models had to fix where the sections Lookup,
Requests and fills, Invalidate, Issue, Memory access priority and Retirement
leave them open, and the cases in which the rules as first written fail. The
RTL and the testbench follow the rules given here.

Models
------

The message model treats the unit, the L1 and software as processes that
exchange one message per step, in any order: ray arrival with its lookup, a
retry, a line request, a response beat, an issue, retirement, an invalidate,
a base write and a core reset. Beats come in any order and interleave
between lines. The L1 returns the record of the address that was requested,
tagged with the instance and with the base in force when the request was
sent, and on a core reset it drops every request still queued.

The pipeline model steps the unit one clock cycle per rule. Each cycle it
updates the line table, the slot table, the retry choice, the request, the
fill register and record write, the delayed stash write, issue with its
spacing, the datapath, the box test's result write, the reorder read, the
output register and the result port, all from the state at the start of the
cycle. The environment chooses in every cycle whether a ray is offered and
for which instance, whether a beat arrives and for which line, whether an
invalidate takes effect and whether ``res_ready`` is high.

=====================  ==================  ==================
size                   message model       pipeline model
=====================  ==================  ==================
slots                  3                   3
cache lines            2                   2
instances per index    2                   2
beats per line         3, any order        3, in order
record tables (base)   2                   1
issue spacing          none                3 cycles
issue to box test      none                4 cycles
core reset             yes, separate run   no
=====================  ==================  ==================

Both models check the same properties:

- Ownership: a slot that waits for a line or is ready to read it finds the
  line held for its own instance, and the line's reader count equals the
  number of such slots. A line is never replaced while it has readers or
  while its fill is incomplete, and no second request for a line is sent
  while beats of the first can still arrive.
- Data: at issue a ray reads all three beats of its own instance, written by
  one fill and taken from one record table. A ray accepted after an
  invalidate that follows the last base write reads the table at that base.
  In the pipeline model the ray's stash entry is written before issue reads
  it.
- Order: results leave in arrival order, each exactly once, and the output
  register is only loaded with a slot that is done and has not yet left.
- Progress: every ray retires. The message model states this as a liveness
  property (from every reachable state a state with no ray in flight can be
  reached). The pipeline model checks that from every reachable state a
  quiet environment (no new rays, no invalidate, ``res_ready`` high, beats
  sent as soon as the unit takes them) empties the unit, and reports any
  cycle that changes nothing before it is empty as a deadlock.

Cover properties make each run fail if it never reaches a stale line that
serves a ray, a ray waiting behind a stale or locked line, two fills at
once, a fill write or stash write held by the issue read, a retry meeting
intake at the lookup port, a reorder read with a result behind it, or two
rays in the datapath.

Rules fixed by the check
------------------------

The following rules complete the sections named above.

#. Taking or replacing a line attaches the ray that took it, so the line
   has one reader from that cycle.
#. A stale line whose beat mask is not full counts as pending for the lock.
   A stale line is therefore always locked until it turns invalid.
#. A line that turns stale before its request is sent still sends it, once.
#. The request address is formed from the base in force in the cycle in
   which the request is first offered, and it is held until the L1 takes it.
   A base write in that cycle or later applies to the next request.
#. A ray in flight when the base changes may read either table. Only rays
   accepted after an invalidate that follows the last base write are bound
   to the new table. Every ray reads its three beats from one table.
#. All lookups, the retry choice, the issue choice and the fill's test for a
   pending line read the tables as they stood at the start of the cycle.
   Changes made in one cycle by a lookup, an issue and a fill combine. In
   particular a lookup in the cycle in which a line's last reader issues
   still sees the line locked, and the ray waits in wait_lock and is retried.
#. A slot in wait_fill becomes ready at the end of any cycle in which its
   line's beat mask is full. This includes a slot attached in the cycle in
   which the last beat is written.
#. An invalidate is applied to the line states as updated by the lookup,
   fill and issue of the same cycle. A ray looked up in that cycle counts as
   looked up before the invalidate.
#. When the issue read takes the stash port from an intake write, the write
   is held for one cycle and the next ray waits in the input register for
   that cycle. The held write always completes in the next cycle, because
   issue reads are at least three cycles apart.
#. The fill register holds one beat. When its record write loses to the
   issue read, the beat is written in the next cycle and no new beat is
   taken in the meantime.
#. Retirement keeps a load pointer, the next slot to enter the output
   register, besides the head pointer that frees slots. The box test loads
   the output register directly when it finishes the slot at the load
   pointer, the output register is free or leaving and no reorder read is in
   flight. Otherwise a slot at the load pointer that is done is read from the
   reorder SRAMs, when the output register is free or leaving, no reorder
   read is in flight and the box test writes no result in that cycle. Both
   advance the load pointer. A slot is freed and the head advances when its
   result leaves.

Cases that failed as first written
----------------------------------

Three rules, read as written, let the pipeline model fail. Each failure is
kept as a switch of the pipeline model and fails in ``make model-variants``.

**Retirement reads the head slot twice.** With the rule "when the slot at
the head is done and the output register is free or leaving", the head slot
is still the head while its own result sits in the output register. In the
cycle in which that result leaves, the same slot is read again and loaded a
cycle later, after the slot was freed. The shortest trace has one ray: it
misses, its three beats arrive, it is issued, the box test loads the output
register directly, and the result leaves while the reread is started. Rule
11 (the load pointer) removes the case.

**A ray that attaches in the cycle of the last beat is never woken.** With
"when the third beat of a line is written, every slot in wait_fill on it
becomes ready", a ray whose lookup finds the line pending in the cycle in
which the third beat is written is not yet in wait_fill when the wake-up is
made, and the line is complete afterwards, so nothing wakes it. The shortest
trace: ray A misses on instance 0 (index 0), its request is sent, beats 0, 1
and 2 are taken in three consecutive cycles, and ray B on instance 0 is
looked up in the cycle in which beat 2 is written. A retires and B waits in
wait_fill forever. Rule 7 removes the case.

**An invalidate in the cycle of a lookup undoes the lookup.** If the
invalidate computes the new line states from the states at the start of the
cycle and overrides that cycle's lookup, a ray that takes an invalid line in
that cycle is left attached to a line that the invalidate keeps invalid. Its
request is still sent, its beats are dropped because the line is not
pending, and the ray never becomes ready. A hit on a valid line with no
readers in the same cycle leaves a ready ray on an invalid line, which a
later lookup may replace before the ray reads it. The shortest trace is two
cycles long: a ray on an empty cache, looked up in the cycle in which the
invalidate takes effect. Rule 8 removes the case.

The message model found no failure in the rules as written, given rules 1
to 5. It confirms the design review's fixes: with the invalidate rule of the
section Invalidate, no ray reads a stale or torn record and no parked ray is
stranded, and with the L1 dropping its queue on a core reset, no beat of a
request made before the reset reaches a line requested after it.

Broken variants
---------------

Each check was seen to fail on a deliberately broken rule.

==========================================  ========  ==================================================
variant                                     model     first failure
==========================================  ========  ==================================================
invalidate makes pending lines invalid      both      attached slots own their line
lookup replaces a line with readers         both      attached slots own their line
L1 keeps its queue over a core reset        message   second request for a line whose fill is still on
                                                      the way
retirement at the head, as written          pipeline  output register loaded with a slot that has left
wake-up on the last beat only, as written   pipeline  deadlock, a ray left in wait_fill
invalidate from start-of-cycle states       pipeline  attached slots own their line
==========================================  ========  ==================================================

Limits of the check
-------------------

The models leave out the following, and the testbench covers what the unit
does there.

- The pipeline model has no base write and a single record table, no core
  reset and an L1 that takes every request at once and returns the beats of
  a line in order. Versions, reset and beat order are checked in the
  message model only.
- The ready outputs are modelled as if combinational. A registered
  ``ray_ready`` or ``l1_rsp_ready`` needs one more buffer entry, which is not
  modelled.
- Issue spacing is 3 cycles, as with two dot-product units. The 6-cycle
  spacing of one unit was not run. The datapath takes 4 cycles in place of
  its real depth.
- The invalidate is a single-cycle event in the core domain. The APB
  crossing, the hit and miss counters and stray beats that no request asked
  for are not modelled. A beat number of 3 is not modelled.
- The pipeline model's progress check finds a drain that stops changing.
  A drain that loops through several states without emptying the unit would
  not be reported. The message model's liveness check has no such gap.
- Sizes are 3 slots, 2 lines and 2 instances per index, against 64, 64 and
  1024 in the design. The rules have no counter or pointer that these sizes
  would wrap at a different point, except the slot ring, which the models
  wrap.
