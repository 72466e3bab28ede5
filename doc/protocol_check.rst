Protocol check
==============

The miss, fill, invalidate, replay and retirement rules of the instance cache
were model-checked in Murphi before the cache's RTL was written. Two models
are kept in ``formal/`` and run with ``make model``, outside CI. This section
states the rules that the models had to fix where the sections Lookup,
Requests and fills, Invalidate, Issue, Memory access priority and Retirement
leave them open, and the cases in which the rules as first written fail. The
RTL and the testbench follow the rules given here. The base write rules (5
and 12) were checked later, when a base write was made a barrier between
two record tables (section Base write). The CACHE_DISABLE bit of change 1
(release 1.1) was checked in both models before its RTL patch was written
(rules 13 to 15 and section Change 1).

Models
------

The message model treats the unit, the L1 and software as processes that
exchange one message per step, in any order: ray arrival with its lookup, a
retry, a line request, a response beat, an issue, retirement, an invalidate,
a base write, its completion and a core reset. Beats come in any order and
interleave between lines. The L1 returns the record of the address that was
requested, tagged with the instance and with the base in force when the
request was sent, and on a core reset it drops every request still queued.
Each ray carries the base in force when it was accepted. CACHE_DISABLE is a
free input: one rule flips it and is enabled in every state, so the bit can
change between any two steps, even while a base write waits, which APB
itself never does. A core reset clears it.

The pipeline model steps the unit one clock cycle per rule. Each cycle it
updates the line table, the slot table, the retry choice, the request, the
fill register and record write, the delayed stash write, issue with its
spacing, the datapath, the box test's result write, the reorder read, the
output register and the result port, all from the state at the start of the
cycle. The environment chooses in every cycle whether a ray is offered and
for which instance, whether a beat arrives and for which line, whether an
invalidate takes effect and whether ``res_ready`` is high. A base write is
taken up between two cycles and holds the ray port from the next cycle on.
Rays, request and fill carry the base as in the message model.

The pipeline model keeps the bit at 0 in its main run. A separate run
(``pipeline_cache_disable``, switch ``-DCACHE_DISABLE``) cuts the cache to
one line, so that every ray of the two instances meets the changed rows at
one index, and adds a rule that flips the bit between any two cycles. The
lookups of the next cycle see the new value, as they see a CONTROL write
performed in the cycle before. The drain holds the bit at the value it had
when the drain started.

=====================  ==================  ==================  ==================
size                   message model       pipeline model      pipeline model,
                                                               cache disable run
=====================  ==================  ==================  ==================
slots                  3                   3                   3
cache lines            2                   2                   1
instances per index    2                   2                   2
beats per line         3, any order        3, in order         3, in order
record tables (base)   2                   2                   2
issue spacing          none                3 cycles            3 cycles
issue to box test      none                4 cycles            4 cycles
core reset             yes, separate run   no                  no
CACHE_DISABLE          free at every step  0                   free between
                                                               cycles, held in
                                                               the drain
=====================  ==================  ==================  ==================

Both models check the same properties:

- Ownership: a slot that waits for a line or is ready to read it finds the
  line held for its own instance, and the line's reader count equals the
  number of such slots. A line is never replaced while it has readers or
  while its fill is incomplete, and no second request for a line is sent
  while beats of the first can still arrive.
- Data: at issue a ray reads all three beats of its own instance, written by
  one fill. A ray that is ready to issue finds the beats of its line taken
  from the table in force when the ray was accepted (invariant "ready rays
  find the table they were accepted under"). Every beat written into a line
  that is not invalid comes from the table in force now, so no line of an
  older table survives a base write (invariant "lines in use hold the
  current table"). In the pipeline model the ray's stash entry is written
  before issue reads it. Every ray reads only the request that its lookup
  allows (invariant of that name). Each take of a line starts a new request
  generation, which the request, its beats and the line carry, and each
  attached ray keeps the generation that it may read: the fill of the line
  that it found or took, or with the bit set only a request made at or after
  its lookup. The check is made on every ray waiting for its fill and when a
  ray becomes ready. One bit is enough, because a generation is held only
  while a fill is incomplete and the beats of a complete line count as older
  than any later lookup, so the check adds no states.
- Order: results leave in arrival order, each exactly once, and the output
  register is only loaded with a slot that is done and has not yet left.
- Progress: every ray retires and every base write completes. The message
  model states this as a liveness property (from every reachable state a
  state with no ray in flight and no base write waiting can be reached).
  The pipeline model checks that from every reachable state a quiet
  environment (no new rays, no register writes, ``res_ready`` high, beats
  sent as soon as the unit takes them) empties the unit and completes a
  waiting base write, and reports any cycle that changes nothing before
  that as a deadlock.

Cover properties make each run fail if it never reaches a stale line that
serves a ray, a ray waiting behind a stale or locked line, two fills at
once, a fill write or stash write held by the issue read, a retry meeting
intake at the lookup port, a reorder read with a result behind it, two
rays in the datapath, a base write waiting for a fill, for a ray parked
behind a fill, or (pipeline model) for a ray in the input register. With
the bit, they also fail a run that never reaches a lookup with the bit set
replacing its own instance's line, a ray waiting for its own instance's
pending line or valid line with the bit set, a ray still waiting for its own
instance's line after the bit has been cleared, or a stale line taking a
fill while the bit is set. At one line a fill write never meets an issue
read (a line with a ray ready to issue is complete and stays locked until
that ray has issued), so the cache disable run leaves that cover out.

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
   Because of rule 5, no request is outstanding when the base changes.
#. A base write completes in the first cycle that starts with the input
   register empty and no slot in wait_fill, wait_lock or ready. A done slot
   has read its record, so results held by ``res_ready`` do not hold the
   write. The test is made on the slots and not on the line table: a ray
   parked in wait_lock is no reader, and a line table with no lock does not
   mean that every accepted ray has read its record.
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
#. While a base write waits, the input register still passes its ray to a
   slot, since that ray was accepted under the old table. Retry, fill, issue
   and retirement go on, no ray is taken at the port, and no invalidate
   arrives, because APB makes one access at a time. ``ray_ready`` is low
   from the cycle in which the write is taken up to the cycle in which it
   completes, both included.
#. The lookup reads CACHE_DISABLE as it stood at the start of the cycle,
   with the line table. A write performed in one cycle applies to the
   lookups of the next cycle on. A retry reads the bit as it stands at the
   retry, not as it stood at the ray's intake.
#. With the bit at 1 a line of the ray's own instance is locked in exactly
   the cases in which another instance's line is, so the retry rule of the
   specification's section Lookup is unchanged and does not read the bit. A change of the
   bit retries no waiting ray.
#. A CONTROL write is neither a barrier nor an invalidate. Rays attached
   before it keep their line and are served from its fill, stale lines keep
   their rays and beats, and no lookup waits for the write.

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

Apart from the base write, the message model found no failure in the rules
as first written, given rules 1 to 4. It confirms the design review's
fixes: with the invalidate rule of the section Invalidate, no ray reads a
stale or torn record and no parked ray is stranded, and with the L1
dropping its queue on a core reset, no beat of a request made before the
reset reaches a line requested after it.

**A base write moves rays already accepted to the new table.** Under the
earlier rule the base changed at once, each request used the base in force
when it was presented, and valid lines kept their record until an
invalidate. The message model with that rule fails "lines in use hold the
current table". Its shortest trace, with one thread, takes four steps after
the first base write: a ray takes line 0, its request is sent, one beat is
written, and the base is written again. In a run made by hand with that
invariant taken out, the same rule fails "ready rays find the table they
were accepted under" on a ray accepted before the write whose request is
sent after it. With the line locked by another instance the request can
come long after the write, which is the case that led to the barrier
(index 5 pending for instance 5, a ray for instance 69 parked on the lock,
base write, invalidate). The barrier of the section Base write with rules
5 and 12 removes the case.

**A barrier that waits on the line table misses parked rays.** If the base
write completes once no line is pending or has readers, the message model
fails "ready rays find the table they were accepted under". Its shortest
trace, with one thread: ray A takes line 0 and ray R, another instance at
the same index, parks in wait_lock. A's three beats arrive and A issues,
which unlocks the line, and the base write then completes at once. R is
retried, takes line 0 under the new base and is filled from the new table.
This is the failing case above with the barrier in place of the base write
and invalidate. Rule 5 removes the case.

**A held input register never drains.** If the whole intake, input register
included, stops while a base write waits, a ray accepted just before the
take-up is never looked up, the write never completes and the pipeline
model reports a deadlock at the first drain cycle. If the write then also
stops waiting for the input register, that ray is looked up after the base
changes and reads the new table. Rule 12 removes both cases.

Change 1: cache disable
-----------------------

The CACHE_DISABLE rule as change 1 states it (specification, Cache disable)
passed both models as first written, given rules 13 to 15. In the message
model the bit, flipped between any two steps, never strands a ray or a base
write, never leaves a line with a wrong reader count or a second request on
the way, and never lets a ray attached by a lookup with the bit set read a
beat requested before that lookup. The cache disable run of the pipeline
model found no failure at the cycle level either, with lookups in the cycle
of a last beat, of a last reader's issue and of an invalidate.

Writing the models needed these decisions, which the specification now
states:

- The bit is read at each lookup, retries included, from the start of the
  cycle (rule 13). A ray accepted with the bit set and retried after it has
  been cleared hits or attaches as usual. It can then read a request made
  before its intake lookup, which the rule allows, because the lookup that
  attached it was made with the bit clear. The property is therefore stated
  for the lookup that attaches the ray, not for its intake.
- A change of the bit retries no parked ray (rule 14). A ray parked on its
  own instance's line waits for the line to unlock, whatever the bit does in
  the meantime.
- A CONTROL write does not wait for rays in flight and does not invalidate
  (rule 15). The model lets the bit change in any state, and no property
  needed more.
- The counters are not modelled. Counting at the intake lookup, as a miss
  while the bit is set, is the specification's rule and is left to the
  testbench.

Three broken forms of the new rows fail the models. Their shortest traces,
with one thread, are the cases below, and each is to become a testbench
case.

**A pending line of the same instance is attached to.** This is the design
review's case for the rule (Review of change 1). The trace sets the bit
while the first base write waits, which only the model allows, and a write
after the base write gives the same case. Ray A on instance 0 takes line 0
and ray B on instance 0 attaches to it while it is pending. The request is
sent and beat 0 is written, which B now holds although it was requested
before B's lookup. The message model fails "every ray reads only the request
its lookup allows" (``messages_disabled_attach``). In the pipeline model A
is looked up with the bit clear in cycle 2 and requested in cycle 3. B
enters the input register in cycle 4, when beat 0 is taken, the bit is set
after that cycle, and in cycle 5 B attaches while beat 0 is written
(``pipeline_disabled_attach``).

**A valid line of the same instance is hit.** With the bit set, A takes
line 0, its three beats are written, and B on instance 0 hits the valid line
while A is still to issue, reading A's beats at once. Both models fail at
that lookup (``messages_disabled_hit``, ``pipeline_disabled_hit``). In the
pipeline model the bit is clear while A misses (cycle 2), the beats are
taken in cycles 4 to 6, B enters the input register in cycle 7, the bit is
set after that cycle, and B hits in cycle 8, in which A issues.

**A valid line of the same instance is replaced while it has readers.** If
the disable term drops the "no readers" condition, B of the case above
replaces line 0 while A is still attached. The message model fails "reader
count matches attached slots" (``messages_disabled_replace_locked``).

Broken variants
---------------

Each check was seen to fail on a deliberately broken rule.

==========================================  ========  ==================================================
variant                                     model     first failure
==========================================  ========  ==================================================
invalidate makes pending lines invalid      both      attached slots own their line
lookup replaces a line with readers         both      attached slots own their line. The message model
                                                      can also report reader count matches attached
                                                      slots first, on the ray's own instance's line
                                                      with the bit set, depending on the threads
L1 keeps its queue over a core reset        message   second request for a line whose fill is still on
                                                      the way
retirement at the head, as written          pipeline  output register loaded with a slot that has left
wake-up on the last beat only, as written   pipeline  deadlock, a ray left in wait_fill
invalidate from start-of-cycle states       pipeline  attached slots own their line
base changes at once, earlier rule          both      lines in use hold the current table
                                                      (``messages_base_at_once``, ``pipeline_base_at_once``)
base write waits on the line table          message   ready rays find the table they were accepted under
                                                      (``messages_barrier_on_lines``)
input register held during a base write     pipeline  deadlock, a ray left in the input register
                                                      (``pipeline_intake_held``)
input register held and not waited for      pipeline  ready rays find the table they were accepted under
                                                      (``pipeline_barrier_ignores_intake``)
cache disabled, pending own line attached   both      every ray reads only the request its lookup
                                                      allows (``messages_disabled_attach``,
                                                      ``pipeline_disabled_attach``)
cache disabled, valid own line hit          both      ray reads a request older than its lookup allows
                                                      (``messages_disabled_hit``,
                                                      ``pipeline_disabled_hit``)
cache disabled, own line with readers       message   reader count matches attached slots
replaced                                              (``messages_disabled_replace_locked``)
==========================================  ========  ==================================================

Results
-------

The figures below come from ``make model`` with 2 threads on the project
machine, on the models with change 1, while other jobs kept the machine's
load between 14 and 18. Every run reports no error and reaches every
cover. The columns for release 1.0 repeat the figures that this document
gave for the same runs before change 1.

=======================  ==========  ===========  =====  ===========  =====
run                      states      rules fired  time   states,      time,
                                                         release 1.0  1.0
=======================  ==========  ===========  =====  ===========  =====
messages                 1,051,690   5,272,296    65 s   497,225      27 s
messages_reset           1,051,690   6,323,986    34 s   497,225      12 s
pipeline                 4,146,300   24,990,738   262 s  4,146,300    242 s
pipeline_cache_disable   156,456     850,224      6 s    none
=======================  ==========  ===========  =====  ===========  =====

The message model doubles with change 1, because the bit is one more free
state bit, and the generation check adds no states. The main pipeline run
has the same states as before, since it keeps the bit at 0. Its time rose
from 242 s to 262 s with the load on the machine and a state of 200 bits in
place of 170, and stays under five minutes. The cache disable run is small
because one line leaves one index for the two instances.
``make model-variants`` ended with each of the 18 variants failing as
expected. The longest was ``pipeline_wake_on_last_beat`` at 44 s, which
needs the drain to find its deadlock, and every variant of change 1 failed
within 1 s.

The base write barrier changed the models earlier. Before it the message
model had 1,076,974 states (51 s, and 33 s with reset) and the pipeline
model 2,073,150 (164 s). The message model became smaller, because every
ray is bound to one table and a base write leaves no line of the old table
behind. The pipeline model doubled, because a base write can be taken up
in any of its states. Its run took 227 s and 242 s in two runs of the same
state space on the shared machine, four fifths of the 300 s limit that the
runs then had, so the limit is now 600 s.

Limits of the check
-------------------

The models leave out the following, and the testbench covers what the unit
does there.

- The pipeline model has no core reset and an L1 that takes every request
  at once and returns the beats of a line in order. Reset and beat order
  are checked in the message model only.
- The APB side of a base write (wait states, acknowledge, and the error
  given while the core reset notice is up) is not modelled. A base write is
  taken up as one event in the core domain, and a core reset while it waits
  simply clears it in the reset run.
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
- CACHE_DISABLE is free at every step only in the message model, which has
  no cycles. The pipeline model's main run keeps it at 0, and its cache
  disable run has one line. With the bit, a second line, the lowest-index
  choice among waiting requests, beats of two lines interleaved and a
  fill write that meets an issue read (which needs two lines) are therefore
  checked only in the message model or, for the last, not at all. The
  cache disable run keeps 3 slots and 2 instances at its one index, which
  is a one-bit tag against the design's 10 bits.
- The cache disable run holds the bit through the drain, so its progress
  check covers a bit that stays as it was when the environment went quiet.
  Progress with the bit still changing is covered by the message model's
  liveness property.
- A CONTROL write is one event in the core domain. Its APB crossing, its
  error answer while the core domain is in reset and its meeting with an
  APB reset are not modelled. The message model lets the bit change while a
  base write waits, which APB never does, so that run checks more states
  than the unit can reach.
- The hit and miss counts with the bit set are not modelled.
- Successive requests for one line start from the same generation value,
  because a complete line drops its generation. A beat of an earlier
  request that arrived after the line had been taken again would therefore
  pass the generation check. Such a beat is excluded by the checks that no
  second request is sent while beats of the first can still arrive and that
  every fill on the way belongs to its line, which the variant
  ``messages_l1_keeps_queue`` fails, not by the generation.
