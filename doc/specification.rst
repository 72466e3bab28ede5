Solleret-ITU specification
==========================

Solleret-ITU is the instance transform and oriented-box test unit of the
ray-tracing core. Traversal hands it a ray at an instance leaf. The unit
fetches the 96-byte instance record, transforms the ray into the instance's
object space, and tests it against the four child boxes of the instance's
root node. Results leave in arrival order. The unit is one flat hard macro,
``solleret_itu``, closed at 943 ps (1.06 GHz) at the SS corner (0.63 V,
100 C) in the ASAP7 kit. Release 1.2 is the same block closed at 869 ps
(section 1.15 GHz grade).

The ports and registers are specified in the Solleret-ITU interface and the
Solleret-ITU register map. This document
covers the internal organisation, the arithmetic, the pipeline schedule,
reset, clocking and the floorplan.

Units
-----

=================  ==============================  =========================================
module             instances                       work
=================  ==============================  =========================================
ray_intake         u_intake                        input register, slot allocation, stash write
instance_cache     u_cache                         tags, line states, line locks, L1 requests, fills
issue_scheduler    u_issue                         oldest ready slot, SRAM reads, row phase
dot_product        u_dot[DOT_UNITS]                one transform row per cycle
reciprocal         u_reciprocal                    1/d per axis, one per cycle
offset_multiply    u_offset                        -o times 1/d per axis, rounded down and up
plane_unit         u_plane[4 x DOT_UNITS]          one plane distance per cycle each
box_test           u_box                           t-near, t-far, hit mask, child order
reorder_buffer     u_reorder                       result store, in-order retirement
apb_registers      u_apb                           APB slave, clock crossing, base, counters,
                                                   control (release 1.1)
bus_passthrough    u_bus                           two flop stages on the L1 return bus
sram_64x256        u_stash_ray, u_record0..2,      single-port 64 x 256 memory wrapper
                   u_reorder_result
sram_64x28         u_stash_tag, u_reorder_flags    single-port 64 x 28 memory wrapper
clock_gate         (many)                          ICG wrapper with test enable
synchronizer       (several)                       two- or three-stage synchronizer
=================  ==============================  =========================================

Data formats
------------

All floating-point values are IEEE 754 binary32. Vectors are packed with x in
bits 31:0, y in bits 63:32 and z in bits 95:64.

Instance record
~~~~~~~~~~~~~~~

The record of instance ``n`` is 96 bytes at byte address
``base + 96 * n``. It arrives as three 256-bit beats. Word ``k`` of a beat is
bits ``32k+31:32k``.

=====  =====================================================================
beat   contents
=====  =====================================================================
0      words 0 to 3: m00, m01, m02, t0. Words 4 to 7: m10, m11, m12, t1
1      words 0 to 3: m20, m21, m22, t2. Words 4 to 7 are reserved
2      planes, scales and child-valid mask, below
=====  =====================================================================

Row ``r`` of the transform maps a world-space point ``p`` to object-space
coordinate ``r`` as ``mr0 px + mr1 py + mr2 pz + tr``. The translation is
relative to the root box corner, so object-space box coordinates start at
zero.

Beat 2 layout:

=============  ===========================================================
bits           field
=============  ===========================================================
48c+7:48c      child c, x low plane (c = 0 to 3)
48c+15:48c+8   child c, x high plane
48c+23:48c+16  child c, y low plane
48c+31:48c+24  child c, y high plane
48c+39:48c+32  child c, z low plane
48c+47:48c+40  child c, z high plane
199:192        scale exponent x, signed
207:200        scale exponent y, signed
215:208        scale exponent z, signed
219:216        child-valid mask, bit c for child c
255:220        reserved
=============  ===========================================================

A plane byte ``q`` on axis ``a`` stands for the exact value ``q * 2^s_a``.
Reserved bits are ignored.

Arithmetic
----------

Common rules
~~~~~~~~~~~~

- Subnormal inputs are read as zero of the same sign.
- A result is rounded as if the exponent range were unbounded. If the
  rounded magnitude is below 2^-126 the result is a zero with the sign of the
  exact value. If it is 2^128 or more, it overflows as IEEE 754 specifies for
  the rounding direction (to infinity, or to the largest finite value when
  the direction rounds toward zero).
- Every NaN result is the quiet NaN 0x7FC00000.

Dot product
~~~~~~~~~~~

A row computes ``a0 b0 + a1 b1 + a2 b2 + c`` exactly and rounds the exact sum
once, to nearest with ties to even. Direction rows take ``a = (mr0, mr1,
mr2)``, ``b = d`` and ``c = -0``. Origin rows take ``b = o`` and ``c = tr``.

- Any NaN operand, an infinity times a zero, or infinite terms of opposite
  signs give NaN. Otherwise an infinite term gives an infinity of its sign.
- An exact zero sum is ``-0`` when every product and ``c`` is a zero of
  negative sign, and ``+0`` otherwise. With ``c = -0`` a direction row keeps
  the sign of a zero direction.

Reciprocal
~~~~~~~~~~

``r = 1/d`` for each object-space direction component, correctly rounded to
nearest even. ``1/±0 = ±inf`` (a subnormal ``d`` is zero), ``1/±inf = ±0``,
and NaN gives NaN. For ``|d| > 2^126`` the result flushes to a zero of the
sign of ``d``.

Offset
~~~~~~

For each axis the unit forms the exact product ``-o r`` of the object-space
origin and the reciprocal, and rounds it twice: toward minus infinity
(``off_down``) and toward plus infinity (``off_up``). IEEE 754 rules apply
for infinities and NaN, and an exact zero product takes the exclusive-or of
the operand signs.

A nonzero product whose rounded magnitude is below 2^-126 flushes in its
rounding direction, not toward zero: ``off_down`` becomes ``-2^-126`` when the
product is negative and ``+0`` when it is positive, and ``off_up`` becomes
``+2^-126`` when it is positive and ``-0`` when it is negative. A flush
toward zero would move an offset by up to 2^-126 in the unsafe direction,
which the one-ulp step below does not cover for distances near 2^-126 (the
``offset flush near 2^-126`` case of the special set).

Plane distances
~~~~~~~~~~~~~~~

A plane of value ``p = q 2^s`` on an axis with reciprocal ``r`` is an entry
plane when it is the low plane and ``r`` is positive, or the high plane and
``r`` is negative (by sign bit). The other plane is the exit plane. The unit
forms the exact value ``p r + off`` and rounds it once:

- entry: ``off = off_down``, rounded toward minus infinity, then flushed
  to a zero of the sign of the exact value, then stepped one ulp down;
- exit: ``off = off_up``, rounded toward plus infinity, then flushed to a
  zero of the sign of the exact value, then stepped one ulp up.

The step moves to the next binary32 value in that direction among zero and
the normal numbers: the step down from ``+0`` or ``-0`` gives ``-2^-126``,
the step up gives ``+2^-126``, the step down from ``+2^-126`` gives ``+0``
and the step up from ``-2^-126`` gives ``-0``. Steps from infinities stay
there, the step up from the largest finite value gives ``+inf`` and the step
down from its negative gives ``-inf``. An exact zero sum ``p r + off`` takes
the IEEE sign for its rounding direction. Plane values are exact even where
``q 2^s`` lies outside the binary32 range.

The step is the fix for the reciprocal's own rounding error, which can move a
distance by about half an ulp. With it, the computed interval of every axis
and child contains the exact interval of the object-space ray that the unit
computed, that is the rounded origin and direction rows with the exact
reciprocal. Containment against the exact world-space transform is not
claimed, because the rounding of the origin rows moves every distance.

Special axes take these slabs in place of the distances:

============================  =============================================
condition                     slab
============================  =============================================
``r`` infinite                whole line if ``low <= o <= high`` (exact
                              values), empty otherwise
``r`` zero                    whole line
``r`` NaN                     whole line
a NaN distance otherwise      ``-inf`` at an entry, ``+inf`` at an exit
============================  =============================================

The whole line is ``[-inf, +inf]``. An empty slab is ``[+inf, -inf]``. An
origin component that is NaN or infinite makes the slab empty when ``r`` is
infinite. An infinite origin on an axis with a finite nonzero ``r`` gives
two infinite distances of one sign, so a child can be reported hit at
``t = +inf`` when ``t_max`` is ``+inf``.

Box test and order
~~~~~~~~~~~~~~~~~~

For child ``c``::

    t_near = max(entry_x, entry_y, entry_z, t_min)
    t_far  = min(exit_x, exit_y, exit_z, t_max)
    hit    = valid[c] and t_near <= t_far

Comparisons are IEEE comparisons in which ``-0`` equals ``+0``. A NaN
``t_min`` counts as ``-inf`` and a NaN ``t_max`` as ``+inf``, and subnormal
values of either read as zero. The result carries ``t_min`` and ``t_max`` as
received, NaN payloads and subnormals included. Reserved record bits (beat 1
words 4 to 7 and beat 2 bits 255:220) are ignored. The child order
lists the hit children by ascending ``t_near``, ties broken by the lower child
index, followed by the children that missed in ascending index. Field ``k``
of ``res_order`` (bits ``2k+1:2k``) is the index of the child in place
``k``.

The result carries the object-space origin, the three reciprocals, ``t_min``
and ``t_max`` unchanged, the hit mask, the order and the tag.

Pipeline schedule
-----------------

A ray on a valid line (a cache hit) with the reorder buffer empty takes 35
cycles from the edge at which it is accepted to the first edge at which
``res_valid`` is high. The limit is 38. Cycle numbers below count edges after
the accepting edge, for one dot-product unit.

=====  ======================================================================
edge   event
=====  ======================================================================
0      ray in the input register
1      lookup done, slot ready, stash entry written
2      issue read of the stash and the three record SRAMs
3      ``start``: the read data is valid and enters the operand capture
10-12  direction rows x, y, z leave the dot product (7 stages)
13-15  origin rows x, y, z leave the dot product
19-21  reciprocals of x, y, z (9 stages)
22-24  offsets of x, y, z (3 stages)
22-27  six plane cycles of the four plane units (5 stages each)
34     ``done``: the box test (2 stages) has the hit mask and the order
35     result in the output register, ``res_valid`` high
=====  ======================================================================

The datapath latency from ``start`` to ``done`` is 31 cycles with one
dot-product unit and 28 with two. Each unit's stage count was set by
synthesis at 755 ps (943 ps less 20% for placement) with the SS LVT
libraries, so that every stage's worst path lies between half the period and
the whole period.

=================  ======  ====================================================
unit               stages  work per stage
=================  ======  ====================================================
dot_product        7       capture and unpack, products, sort and compress,
                           align, add, normalize, round
reciprocal         9       radix-2 SRT with a carry-save remainder, three
                           digits a stage, rounding in the last
offset_multiply    3       partial products, sum, directed roundings
plane_unit         5       unpack and slab rules, product, align and add,
                           normalize, round, flush and step
box_test           2       running limits, then hit mask and order
=================  ======  ====================================================

The dot product keeps the exact sum at a bounded width. The four terms are
sorted by weight and every gap wider than 75 bits between neighbouring terms
is cut to 75, so the terms fit a 276-bit accumulator. A lower cluster of
terms can then only reach the sticky and borrow positions below the guard
bit of any result of the upper cluster, even when the upper cluster cancels
down to its lowest bit. After normalization the cut of the cluster that
holds the leading one is added back to the exponent. A limit of 74 is the
least that is exact, and 73 was seen to fail on a test draw.

The reciprocal of a mantissa other than 1.0 is never exact, so its sticky bit
is always set and the guard bit alone decides the rounding.

Slots and ordering
------------------

A ray takes a slot at intake. Slots are allocated from a circular tail
pointer and freed at the head pointer when the result leaves, so the stash
entry and the reorder entry of a ray share one slot number and results leave
in arrival order. Intake stops only when 64 rays are in flight. Every later
stage has its slot reserved, so nothing after issue ever stalls.

Each slot holds in flops: its state, its cache index (6 bits) and its
instance tag (10 bits).

============  ==============================================================
slot state    meaning
============  ==============================================================
free          not in use
wait_fill     attached to a pending or stale-pending line
wait_lock     its index holds another instance's locked line, or a stale line
ready         attached to a complete line, not yet issued
issued        in the arithmetic pipeline
done          result written to the reorder buffer
============  ==============================================================

Instance cache
--------------

The cache is direct mapped with 64 lines. The index is ``ray_instance[5:0]``
and the tag is ``ray_instance[15:6]``. Each line holds in flops a tag, a
state, a beat mask and a reader count. The readers of a line are the slots
attached to it that have not yet been issued. A line with readers, or one
that is pending, is locked and is never replaced.

==============  ===========================================================
line state      meaning
==============  ===========================================================
invalid         holds nothing
pending         requested; the beat mask shows the beats written so far
valid           complete, with the record of its tag
stale           invalidated while pending or while it had readers; still
                takes its beats and serves its attached slots
==============  ===========================================================

Lookup
~~~~~~

One lookup is made per cycle, either for a new ray at intake or for a retry
of a waiting slot. A retry has priority, and intake waits a cycle when it
loses. For a ray with tag ``T`` at index ``i``:

==============================  =============  ==================  ===========
line ``i``                      CACHE_DISABLE  action              slot
==============================  =============  ==================  ===========
valid, tag ``T``                0              attach              ready
valid, tag ``T``, no readers    1              replace, request    wait_fill
valid, tag ``T``, readers       1              none                wait_lock
pending, tag ``T``              0              attach              wait_fill
pending, tag ``T``              1              none                wait_lock
invalid                         0 or 1         take line, request  wait_fill
valid, other tag, no readers    0 or 1         replace, request    wait_fill
valid, other tag, readers       0 or 1         none                wait_lock
pending, other tag              0 or 1         none                wait_lock
stale                           0 or 1         none                wait_lock
==============================  =============  ==================  ===========

The CACHE_DISABLE column belongs to change 1 (release 1.1). Release 1.0 has
no such bit, and its lookup is the rows for 0. With the bit at 1 a valid or
pending line of tag ``T`` is handled as a line of another tag (section Cache
disable).

Taking or replacing a line sets its tag to ``T``, its state to pending and
its beat mask to zero, and marks the line as needing a request. Attaching
increments the reader count.

A ray counts as a hit when line ``i`` is valid with tag ``T`` at its intake
lookup and CACHE_DISABLE is 0, and as a miss otherwise. A retry is not
counted again.

A line is unlocked when it has no readers and is not pending. A slot in
wait_lock becomes eligible for a retry when its line is unlocked. Each cycle
the eligible slot nearest the head is retried. A stale line that becomes
unlocked turns invalid in the same cycle.

Requests and fills
~~~~~~~~~~~~~~~~~~

Lines that need a request are sent on the L1 request port one at a time, the
lowest index first. The address is ``base + 96 * instance``, where
``instance`` is ``{tag, index}``, and the request id is the index. A request
is sent once per take or replace.

Each response beat names its line by ``l1_rsp_id`` and its third of the record
by ``l1_rsp_beat``. A beat for a line that is pending or stale-pending and
whose mask bit is clear is written to record SRAM ``beat`` at address
``id``, and the mask bit is set. Every other beat, including a beat number of
3, is accepted and dropped. A slot in wait_fill becomes ready at the end of
any cycle in which its line's beat mask is full, including a slot attached in
the cycle of the last beat. A pending line whose mask becomes full becomes
valid, and a stale line stays stale. Beats may arrive in any order and
interleave between lines.

Invalidate
~~~~~~~~~~

An invalidate takes effect in one core cycle, on the line states as updated
by that cycle's lookup, fill and issue, so a ray looked up in that cycle
counts as looked up before the invalidate. Every pending line becomes
stale (still pending its beats). Every valid line with readers becomes
stale (complete). A stale line stays stale. Every other line becomes
invalid. Rays looked up after that
cycle see the new states. A stale line stays stale until it is complete and
has no readers, and then turns invalid.

Base write
~~~~~~~~~~

A write of the record base is a barrier between two record tables. Every ray
accepted before it reads its record from the old table, and every ray
accepted after it from the new one, so a ray never sees a record of the
other table, and no line of the old table survives the write.

From the cycle in which the core domain takes up the base write, intake is
held off (``ray_ready`` low, so the intake registers take no new ray, while
the rays they already hold go on to their lookups) and no acknowledge is
given. The write waits until intake holds no ray and no slot waits for
issue (every slot is free, issued or done), which means that every accepted
ray has read its record at issue. Results waiting on the result port do not
hold the write up. No line is then pending or has readers. In one core cycle
the base takes the written value, the valid flag is set, every line turns
invalid and the acknowledge is raised. Intake resumes after that cycle, and
lookups from then on see only invalid lines.

The wait lasts until the last parked ray's line has been filled and the ray
issued, so it follows the L1's latency. Issue and retirement go on during
the wait, and results still leave the unit. Software that moves the record
table writes the base alone; an invalidate is neither needed nor harmful.
An invalidate write keeps the rule above and does not wait.

Cache disable
~~~~~~~~~~~~~

Change 1 (release 1.1). The CACHE_DISABLE bit of CONTROL is one flop in the
core domain (``u_apb.cache_disable``). A core reset clears it, and a CONTROL
write loads it in the cycle in which the core domain performs the access.
The lookup reads the bit with the line table as both stood at the start of
the cycle, so a write applies to every lookup from the next cycle on. A
retry is a lookup like any other and reads the bit as it stands at the
retry.

The bit masks the valid and pending terms of the found line's state, not the
tag compare, which ends the lookup's longest path. A valid line of tag ``T``
with no readers is then replaceable, and a valid line with readers or a
pending line is locked, as for another tag. A ray parked on its own
instance's line therefore becomes eligible by the same rule as any parked
ray, when the line is complete and has no readers. Its retry replaces the
line and requests it once, and since only a complete line is replaced, no
request for an index is made while beats of the previous request for it can
still arrive. A ray attached by a lookup with the bit at 1 has therefore
taken or replaced its line itself, and reads only the beats of its own
request.

The bit is not a barrier. It only narrows what a lookup may attach to, so a
write needs no wait and no invalidate. Rays already attached keep their line
and are served from its fill, and stale lines are unchanged. A ray parked
while the bit is 1 is not retried when the bit is cleared. It waits for the
lock like any parked ray, and its retry then hits or attaches as usual.
Invalidate, base write, fill, issue and retirement do not read the bit.
These rules were model-checked before the RTL patch was written, with the
bit free to change between any two steps (Protocol check, Change 1).

Issue
~~~~~

When the dot-product array can take a new ray, the issue scheduler starts the
ready slot nearest the head. In one cycle it reads the slot's stash entry
from ``u_stash_ray`` and ``u_stash_tag`` and its line from the three record
SRAMs, and decrements the line's reader count. With one dot-product unit a
ray is started at most every 6 cycles, and with two, every 3.

Memory access priority
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM is single port. The pipeline's own access wins: the issue read
over a stash write at intake or a record write by a fill, and the box test's
result write over a reorder read for retirement. The losing access waits one
cycle.

Retirement
~~~~~~~~~~

Retirement keeps a load pointer, the next slot to enter the output
register, besides the head pointer that frees slots. When the box test
finishes the slot at the load pointer, the output register is free or
leaving and no reorder read is in flight, the box test loads the output
register directly, and the reorder SRAMs are written but not read for it.
Otherwise a slot at the load pointer that is done is read from the reorder
SRAMs when the output register is free or leaving, no reorder read is in
flight and the box test writes nothing in that cycle, and it enters the
output register a cycle later. Both advance the load pointer. The slot is
freed, and the head advances, when ``res_valid`` and ``res_ready`` are both
high.

Protocol rules
~~~~~~~~~~~~~~

The rules above were completed by a model check of the miss, fill,
invalidate, replay and retirement protocol before the instance cache was
written. The completed rules, the models and the cases that failed as first
written are in the document Protocol check, and the RTL follows
them. The cache disable of change 1 was checked in the same models before
its RTL patch was written. The check found no failure of the rule as the
change states it, and three broken forms of the rule fail it. What the
check decided and what its runs leave out are in the same document.

Clocks, resets and crossings
----------------------------

``clk`` (943 ps, or 869 ps in the 1.15 GHz grade) clocks everything but the
APB slave, which runs on ``pclk`` (5 ns). The two clocks are asynchronous.

Each reset is asserted asynchronously at its pin (``rst_n`` for the core,
``presetn`` for APB, both active low) and passes a three-stage synchronizer
on its own clock. The synchronizer's flops are cleared asynchronously by the
pin. Its last stage resets the domain's flops synchronously, because the
kit's scan flops have no asynchronous reset. The second stage also gates the
handshake outputs of the domain (``ray_ready``, ``l1_rsp_ready``,
``l1_req_valid`` and ``res_valid`` in the core, ``apb_pready`` in APB), so
that no transfer completes from the first edge at which the pin is seen low
until the first edge after the domain has left reset. A transfer completed
before that edge is lost with the rest of the state.

A core reset empties the stash, the reorder buffer, the slot states, the
line states and tags, the request queue and the output register, and clears
the record base, its valid flag, both counters and, in release 1.1, the
CACHE_DISABLE bit. It leaves the APB handshake's acknowledge as it stands
(section Crossings at a reset). ``ray_ready`` stays low after a core reset until the
record base has been written. The L1 port belongs to the core reset domain:
a core reset also cancels the unit's outstanding requests at the L1, and no
beat for a request made before the reset arrives after it. The bus
pass-through flops have no reset.

An APB reset alone returns the APB slave to idle and leaves rays flowing.
The CACHE_DISABLE bit of release 1.1 is kept. An access in progress at an
APB reset is abandoned. If its request had reached the core domain, the core
completes it and the APB side ignores the acknowledge. A base write that is
still waiting for accepted rays to read their records is dropped instead,
with no effect, when its request falls, because the held write data may
change from then on; intake then resumes.

Every APB access reaches the core domain through one four-phase request and
acknowledge handshake with two-stage synchronizers each way. The address,
write flag and write data cross as words held stable by the APB side while
the request is up. The read data crosses as a word held by the core side
while the acknowledge is up. The APB side's held words have no reset. While
the core domain is in reset, the APB slave completes each access at once with
PSLVERR and no effect. It learns this from a two-stage synchronized copy of
the core's reset notice (``reset_notice``), a ``clk`` flop that the core
reset sets only at a ``clk`` edge, so with ``clk`` stopped the APB side does
not see a core reset.

Crossings at a reset
~~~~~~~~~~~~~~~~~~~~

The figures in this section are worked from the RTL and the constraints for
a core period T of 943 ps and, in the 1.15 GHz grade, 869 ps. No simulation
or proof was run for them. Every path between the clocks reaches the first
stage of its synchronizer within one core period of its launching edge,
which is the bound that the constraints keep. The receiving logic acts on a
new value within three periods of its own clock after that, and can still
act on the old value up to two periods after it. A change on the APB side is
therefore acted on in the core within 4T of its ``pclk`` edge (3.77 ns at
943 ps, 3.48 ns at 869 ps), and the old value is last used 3T after that
edge (2.83 ns, 2.61 ns). A change in the core is acted on by the APB side
within T plus 15 ns.

The request and the held words are loaded at one ``pclk`` edge from the same
launch term. The held words reach the core within one core period, and the
core first uses them two core edges after the request reaches its first
synchronizer stage, so they have settled at least one core period before
they are used. The answer words settle within one core period of the
answering edge, and the APB side takes them no earlier than two ``pclk``
periods after it, which leaves 9.06 ns at 943 ps and 9.13 ns at 869 ps.
The handshake orders every reload, across a core reset too. The APB side
loads new held words only after it has seen the acknowledge low, and the
core lowers the acknowledge only after it has seen the request low and
stopped using the words.

APB reset
^^^^^^^^^

When ``presetn`` falls, the three stages of the APB reset synchronizer clear
at once and ``apb_pready`` falls with them. The APB side's request, owned,
releasing and response flops clear at the first ``pclk`` edge at which the
synchronizer's output reaches them, edge E1 below. The held words have no
reset, the launch term is not gated by the reset, and the ``pclk``
synchronizers of the acknowledge and of the core's reset notice have no
reset either. The core domain does not see ``presetn``.

The core sees a request that was up at E1 fall, and it uses the old held
words at most 3T after E1. They can be loaded again no earlier than the next
``pclk`` edge, 5 ns after E1, because a launch needs the request low before
the edge. That leaves 2.17 ns at 943 ps and 2.39 ns at 869 ps, so a core
that performs the abandoned access, or drops a base write that waits, does
so on the words of that access. The core's acknowledge is low within 4T of
E1, and the APB side acts on it within 5T plus 15 ns (19.7 ns, 19.3 ns).
That is the third ``pclk`` edge after E1 at the latest, which is no later
than edge P + 3 of the shortest reset, so at both periods the abandoned
handshake does not delay the first access after the reset.

The request flop and the clock gate of the held words sample the launch term
at the same ``pclk`` edge. While ``apb_psel`` and ``apb_penable`` meet their
input delay, both take the same value. A reset that reaches the request flop
at that edge then only keeps the request low, or leaves it metastable for
the core's synchronizer to resolve, and the held words still load the
access's own values. The core performs the access in progress with its own
words, or nothing, as the interface allows for a write cut off by an APB
reset.

A master whose select or enable is cleared asynchronously by the same reset
breaks that. When the falling select reaches the launch term inside the
capture window of the edge E0 at which the access would launch, and
``presetn`` reaches the request flop only after E0, the request flop and the
clock gate's latch can take different values. With the request set and the
gate closed, the request rises over the held words of the previous access.
A gate latch that resolves late can load part of the words, and a master
that also clears its address and data asynchronously can leave a mix with
its reset values. The request stays up until E1, one ``pclk`` period or
more, which is at least 5.3 core periods at 943 ps and 5.75 at 869 ps, so
the core sees it and performs it in full at both periods. The APB side, in
reset, ignores the acknowledge. A previous read repeated this way has no
effect. A previous write is done again:

- HIT_COUNT or MISS_COUNT is loaded again with the value written then.
- CONTROL is written again. After a core reset this sets CACHE_DISABLE
  again.
- RECORD_BASE is written again, with its barrier and a full invalidate.
  After a core reset this sets BASE_VALID with a base from before the reset,
  and rays are fetched from the old table.
- INVALIDATE invalidates the cache again.

A mixed word can write any register with any value. The window is the
capture window of one ``pclk`` edge (the setup and hold of the two sampling
points and the difference of their delays from the launch term), and it
does not depend on the core period. The case cannot arise while the master's
APB outputs meet their input delay at every ``pclk`` edge, including the one
at which ``presetn`` falls. The constraints assume that and the integration
notes require it, but the testbench's APB master clears select and enable
as ``presetn`` falls. The case is open at both periods.

A zero-delay simulation cannot split the two samples. The smallest case
that shows the hazard is a timed simulation of the routed netlist that
writes MISS_COUNT, lets rays miss, starts a read of STATUS and, in its
access phase, drops ``apb_psel``, ``apb_penable`` and ``presetn`` together
at offsets swept across the ``pclk`` edge at which the read would launch.
After the reset, a read of MISS_COUNT must return the written value plus the
misses counted since. An RTL case can only show the consequence, by holding
the gate's enable low at that edge.

Core reset and the answer words
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core reset does not clear the acknowledge, and the answer gate opens
only for a request that the core has not answered (``request_seen`` high and
``acknowledge`` low). The answer words of a request are therefore loaded
once, at the edge that raises the acknowledge, and stay as they are until
the core has seen the request low, whenever a core reset comes and however
short it is. An access that the core performed before the reset completes
with its own answer. A request that the core sees during the reset or its
notice is answered once, with PSLVERR and data 0. In both cases the APB side
takes the words two ``pclk`` edges after it first sees the acknowledge, as
outside a reset.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Every pipeline register group with a valid bit is clock gated by it through
``clock_gate`` (an ICG cell). The bus flops are not gated. In shift mode
``scan_en`` enables every gate through its test pin, and every flop except
the synchronizer stages is a mux-D scan flop. Chains 0 to 15 hold the
``clk`` flops, balanced to within one flop, and chain 16 holds the ``pclk``
flops.

Size
----

The first synthesis of the full design at SS gave these counts (run
``synthesis_dot_units`` in runs/):

==========  ======  =========  ==================
DOT_UNITS   cells   registers  area (um2, macros
                               included)
==========  ======  =========  ==================
1           65,186  13,408     17,114
2           98,145  18,036     21,582
==========  ======  =========  ==================

``DOT_UNITS`` is 1, the count nearer to the planned 52,000, for one ray every
six cycles (177 M rays/s at 1.06 GHz). Neither count is near the plan, so the
planned size is corrected to about 66,000 cells. Most of the difference is
in the dot product (18,300 cells) and in the instance cache (16,300 cells),
whose 64 lines, 64 slots and per-slot tags are held in flops.

Floorplan and clocking
----------------------

The core is sized from the synthesized netlist at 54% utilization: 9,377
um2 of standard cells, 977 um2 more for the scan flops that replace the
plain ones, 105 um2 of taps and 7,956 um2 of macros give 18,415 um2, and
18,415 / 0.54 = 34,100 um2. A 1.5:1 core of that area is 226 by 151 um.
Rows come in groups of eight (2.16 um) so that a macro that touches the core
edge keeps its M4 pins on the routing tracks, which gives a core of 225.72 by
149.04 um (54.7%) and a die of 230.04 by 153.36 um.

That outline was frozen with the RTL, and the limits carry it as a goal (die
area at most 35,279 um2). The flow's settings give the die and core as fixed
numbers, and the floorplan stage only reports the utilization that a netlist
gives in them. It stops when that leaves the band from 52% to 57%, because
below it the outline wastes area and above it the cells have less room than
any layout closed here. The netlist with the base write barrier fills 54.8%.

Data flows west to east. The stash pair sits in the north-west corner with
its pins facing east, and the ray pins run down the west edge south of it.
The reorder pair sits in the north-east corner with its pins facing west,
beside the result pins on the east edge. The three record SRAMs stand on the
south edge by the L1 pins, two west of the bus band (pins east) and one east
of it (pins west). The arithmetic array fills the centre. The APB block, the
clock, reset and scan pins are on the north edge.

Macros stand R0 or MY, since fakeram pins are all on one edge (M4). Each has
a channel of at least 10 um in front of its pins for hold buffers and a 2 um
halo elsewhere, and touches the core edge or keeps 14 um from it so that
every row beside it gets taps.

The bus band is 25 um wide, at x 105.9 to 130.9 um, clear of macros and pin
channels at both edges. ``bus_in`` enters on the south edge and ``bus_out``
leaves on the north edge, bit i of both at the same x in ascending order from
west to east, with pins alternating on M5 and M7. The first flop stage is
held in a 12 um region at the south end of the band and the second at the
north end.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 straps
(0.216 um) and M6 straps (0.288 um) every 10.8 um that reach the rails and
the macros' M4 supply pins, M7 straps (0.544 um every 10.8 um per net)
because M6 cannot be joined to M8 directly, and M8 and M9 straps (1.6 um
every 10.8 um per net) that are the block's supply pins. Each 64x28 SRAM is
6 um tall and would meet only one M5 and one M6 strap of the core grid, so
it has a grid of its own: M5 straps every 2.16 um and M6 straps every 1.536
um over its M4 supply bars, joined to M7 above it. Without it the static
drop at these SRAMs was 9.3% on VDD and 6.7% on VSS (run ``ir_grid``).

The scan flops form 16 chains of 832 or 833 flops on ``clk`` and one of 73
flops on ``pclk``, stitched by location after the first global placement.
The scan pins sit on the north edge in chain order.

RTL freeze
----------

The RTL is frozen at commit 8ab65c2, after the first whole sign-off run.
That run asked for one RTL change, the packed store and stage arrays that
the sign-off command's RTL reader needs. The stage-delay and fan-out reports
of the routed design, the latency and the reset and crossing checks asked
for none. Coverage of lines and branches is checked at every landing. Any
later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Two such changes followed. The second review of the plan found that a ray
parked on a locked line was requested at a base written after its
acceptance, and commit 09bc3d5 made the base write a barrier (Base write),
which adds two registers and about 200 cells. The sign-off rtl check then
paired the bits of unpacked arrays in the dot product and the box test
with the wrong synthesized registers, and commit 0458189 packed those
arrays, with no change of function.

Change 1, the cache disable of release 1.1, leaves the frozen RTL as it is.
Its RTL change is a patch that the build applies to a copy of the sources,
and its layout is a functional ECO on the routed release 1.0 database, so
that release 1.0 can still be rebuilt and signed off. Change 2 is made the
same way on each of the three releases (section Change 2 ECO).

Change 1 ECO
------------

The ECO edits the routed 1.0 netlist with the smallest change that gives the
patched RTL's next-state functions exactly, register by register: the
CONTROL flop with its output inverter, six gates of its write enable and
next state, two gates in the APB decode of offset 0x014, one read term on
``answer_data[0]``, and four lookup terms that turn the found line's state
into invalid or stale while CACHE_DISABLE is set. The lookup terms take the
buffered copies of the found state bits and the stale decode, which arrive
after the state bits themselves but ahead of the tag compare, so the tag
compare and its loads are not touched. ``runs/eco1.rst`` records the edit
and its timing.

The sign-off configuration of release 1.1 compares the ECO's layout with
two references. ``files.synth`` is the synthesis of the patched RTL by the
1.0 synthesis script with the same libraries, settings and ``DOT_UNITS``
(``make eco1-synth``), so its registers carry the RTL's names, the CONTROL
register among them (``u_apb.cache_disable$_SDFFE_PP0P_``), and the edit
gives its new flop that name. The equivalence tool proves this netlist equal
to the patched RTL as the 1.0 flow proves its own (``make
eco1-synth-equivalence``), and proves the edited netlist equal to both the
patched RTL and the patched synthesis (``make eco1-edit-equivalence``,
``make eco1-edit-synth-equivalence``). The sign-off command's ``equiv``
check then compares the final ECO netlist with ``files.synth`` register by
register, and its ``rtl`` check compares it with the patched RTL.

The ECO's own targets are goals on the sign-off command's frozen figures,
from the size of the edit: at most 20 cells added (the 15 cells above and
up to five repair buffers on new nets), none removed, resized or moved, and
at most 45 nets rerouted (15 new nets, the 20 nets of 1.0 whose pins
change, and up to ten neighbours that the router may move).

1.15 GHz grade
--------------

Release 1.2 is a faster grade of the release 1.1 block for a chip clocked at
1.15 GHz. Its sign-off level is ``solleret_itu_g1150``. Its function is
that of release 1.1 (the release 1.0 RTL with the change 1 patch), and no
pipeline stage is added, so the schedule above holds in cycles. It replaces
the 1.1 macro at the top without other change. The ports, pin positions and
pin order, the outline of 230.04 by 153.36 um and the macro places are those
of release 1.1, so its LEF differs from the 1.1 LEF only inside the outline.
Releases 1.0 and 1.1 remain products at 943 ps, and all three take change 2
in release 1.3 (section Change 2 ECO). The rest of this document
holds for all three releases, except where this section gives a figure at
869 ps.

Targets
~~~~~~~

Setup is met at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF, with
30 ps of setup and 8 ps of hold uncertainty, as in release 1.1. ``pclk``
stays at 5 ns and scan shift at 10 ns on both clocks.

=================================  ======================  ======================
target                             releases 1.0 and 1.1    release 1.2
=================================  ======================  ======================
core clock                         943 ps (1.06 GHz)       869 ps (1.151 GHz)
ray rate (one ray every 6 cycles)  176.7 M rays/s,         191.8 M rays/s,
                                   at least 176.5          at least 191.6
cache-hit latency                  35 cycles (33.0 ns),    35 cycles (30.4 ns),
                                   at most 38              at most 38
worst path of every stage          471.5 to 943 ps         434.5 to 869 ps
fan-out of datapath registers      at most 24              at most 24
SLVT share                         at most 25% of cells    at most 25% of cells
static IR drop per rail            at most 3%              at most 3%, and at
                                                           most the 1.1 drop
                                                           where possible
skew at port registers             at most 47.15 ps        at most 43.45 ps
clock slew at TT                   at most 60 ps           at most 60 ps
die area                           at most 35,279 um2      at most 35,279 um2
cells                              at most 104,000         at most 104,000
=================================  ======================  ======================

The skew limit is 5% of the period. The grade keeps each rail's static drop
at or under its release 1.1 figure (1.22% on VDD and 1.88% on VSS, run
``release_1_1``) where the outline and the M8 and M9 straps allow. The
block's limit stays 3%, but the top's share of the chip's budget was set
against the 1.1 drops, and the grade draws more current.

Port budgets
~~~~~~~~~~~~

The delays outside the block stay as in releases 1.0 and 1.1, in ns and not
as a share of the period, because the top's wires and the neighbouring port
paths are no faster at the higher clock. A path inside the block has the
period less the outside delay and the 30 ps setup uncertainty.

===============================  =======  ===========  ===========
interface                        outside  inside at    inside at
                                          943 ps       869 ps
===============================  =======  ===========  ===========
ray, result                      380 ps   533 ps       459 ps
L1 request and response          470 ps   443 ps       369 ps
bus pass-through, each end       520 ps   393 ps       319 ps
scan, chains 0 to 15 (func)      380 ps   533 ps       459 ps
scan, chain 16 (func, ``pclk``)  380 ps   4,590 ps     4,590 ps
APB                              2.5 ns   2,470 ps     2,470 ps
every port in shift mode         2.5 ns   7,470 ps     7,470 ps
===============================  =======  ===========  ===========

Rules at 869 ps
~~~~~~~~~~~~~~~

The interface and the register map state several rules in core cycles, or
in times that follow from the core period. The table gives each at both
periods, worked as in section Crossings at a reset (T is the core period,
E1 the first ``pclk`` edge that clears the APB side's request at an APB
reset). Rules stated in core cycles keep their cycle counts, and only their
times shrink.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - rule
     - what it needs
     - 943 ps
     - 869 ps
     - result
   * - Schedule and hit latency, reset edges R + 2 to R + 4, bus delay,
       ``l1_rsp_ready`` spacing, base write barrier, invalidate in one core
       cycle
     - counts of core cycles
     - latency 33.0 ns
     - latency 30.4 ns
     - holds, in cycles
   * - Bound on every path between the clocks and on the ``rst_n`` pin
     - one core period, which the constraints take from the period
     - 943 ps
     - 869 ps
     - holds
   * - Held words settled before the core uses them
     - settled within T, first used after 2T
     - 943 ps to spare
     - 869 ps to spare
     - holds
   * - Answer words settled before the APB side takes them
     - settled within T, taken after two ``pclk`` periods
     - 9.06 ns to spare
     - 9.13 ns to spare
     - holds
   * - Held words after an APB reset drops the request
     - last used 3T after E1, reloaded 5 ns after E1
     - 2.17 ns to spare
     - 2.39 ns to spare
     - holds
   * - Core reset notice (31 cycles after edge R + 2) seen by the APB side
     - notice up for at least 34 core periods, longer than one ``pclk``
       period
     - 32.1 ns
     - 29.5 ns
     - holds
   * - An access launched before the APB side sees the notice is answered
       with an error and no effect
     - answered by edge R + 34, the last edge of the notice
     - answered by edge R + 15
     - answered by edge R + 16
     - holds for any core period above 345 ps
   * - End of the notice seen by the APB side (register map, about 9
       ``pclk`` cycles)
     - 33T plus 15 ns after edge R + 2
     - 46.1 ns (9.2 cycles)
     - 43.7 ns (8.7 cycles)
     - holds
   * - A ray accepted at or before the edge that ends a CONTROL write's
       setup cycle is looked up with the old value in the next cycle
     - the bit changes at least 5 ns plus 2T after that edge
     - 5.94 ns to spare
     - 5.87 ns to spare
     - holds, and up to the eighth cycle after acceptance at both periods
   * - A write (CONTROL, INVALIDATE, counters, RECORD_BASE) takes effect
       before its access completes, and rays accepted after completion see
       it
     - ordered by the handshake
     - no time involved
     - no time involved
     - holds
   * - First access after a core reset
     - completes normally once the APB side sees the notice end
     - as above
     - as above
     - holds
   * - First access after an APB reset
     - the abandoned handshake idle by edge P + 3
     - idle 19.7 ns after E1
     - idle 19.3 ns after E1
     - holds, and the abandoned handshake adds no wait states
   * - An access cut off by an APB reset takes effect or not, and nothing
       else
     - the master's APB outputs meet their input delay at the reset edge
     - can repeat the previous access
     - can repeat the previous access
     - fails, open
   * - A read that completes during a core reset returns its value, or
       PSLVERR with 0
     - the answer words loaded once for each request
     - no time involved
     - no time involved
     - holds

The row of an access cut off by an APB reset fails for a reason that does
not depend on the period, and section Crossings at a reset gives the
conditions and the smallest case that would show it. It is not tested.

Change 2 ECO
------------

Change 2 stops the core reset from clearing the APB handshake's
acknowledge, so that the answer words of a request are loaded once (section
Crossings at a reset). The acknowledge's next state becomes ``answer |
(acknowledge & request_seen)``, and nothing else changes. The patch in
``eco/change2`` is applied to a copy of the sources, after the change 1
patches where the release has them, and release 1.3 puts the change on each
of the three products as an ECO on its routed database:

===========================  ===========  ===========
sign-off level               start        core period
===========================  ===========  ===========
``solleret_itu_eco2``        release 1.0  943 ps
``solleret_itu_eco1_eco2``   release 1.1  943 ps
``solleret_itu_g1150_eco2``  release 1.2  869 ps
===========================  ===========  ===========

In all three routed netlists the acknowledge's next state comes from one
AND3 of the synchronized request, the buffered inverted core reset and the
term ``answer | acknowledge``. The edit moves the gate's reset input onto the
net of the synchronized request, which already drives another of its
inputs, so the gate computes the new next state with no cell added, removed,
resized or moved. Two nets change their pins and are routed again. The edit
finds the gate by tracing its inputs back to the last stage of the core
reset synchronizer and to the request synchronizer, and stops if it finds
anything else. ``runs/eco2.rst`` records the edit and its timing.

Each level's configuration takes the locked limits of the release it
changes and compares the layout with that release's: ports, pins, pin
order, outline, placement, clock tree and base layers are kept. Its goals,
from the size of the edit, are no cell added, removed, resized or moved and
at most five nets rerouted (the two nets whose pins change and up to three
neighbours that the router may move). ``files.synth`` is the synthesis of
the patched RTL by the 1.0 script (``make eco2`` and ``make eco1-eco2``
build it; the grade's level takes that of 1.1 with change 2). The
equivalence tool proves each edited netlist equal to it register by
register, and each start netlist different from it at the acknowledge
(``make eco2-equivalence``, ``make eco2-equivalence-fails`` and the same
for ``eco1-eco2`` and ``g1150-eco2``).
